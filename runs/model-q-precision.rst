.. ----------------------------------------------------------------------------
.. model-q-precision.rst  Model runs M01 to M05: Ql against the exact Q
.. ----------------------------------------------------------------------------

####################################################
Ql of the solver against the exact regularized Q
####################################################

These runs measure how far the solver's Ql lies from the exact regularized Q,
C^H (C C^H + epsilon I)^-1 of the lane C, and set the bound of the
specification's section 4.8 and the range of ``EPSILON`` in the interface
specification's section 5.2. They run the model, ``model/q_precision.py``,
whose solver the solver testbench matches bit for bit on its cases and on
every solve of the chain cases (``make check-solver``). Run M06 ran the RTL's
solver on the search's 20 worst sets and on the set near a rounding tie; the
RTL was not run on the survey's sets. No RTL, constraint or layout changed,
and no layout run was made.

==========
1. Method
==========

G = Cl Cl^H + ``EPSILON`` is an integer matrix in units of 2^-30, so the
exact Q in units of 2^(qexp - 15) is 2^(30 - qexp) Cl^H adj(G) / det(G), formed
from exact integers. The error of a Ql value is the larger of the absolute
differences of its I and Q parts, in units of 2^(qexp - 15) of the solver's
own qexp, and the error of a solve is the largest over its 128 values.

The survey (``make q-precision``) draws 400,000 sets of each of four kinds,
each from a seed of its own (seed 2701), and solves each at ``EPSILON`` 64,
256 and a value drawn from 65 to 65535 (65535 for every fifth set):

* rank: rank 1 to 3, amplitude from 2 LSB to about twice full scale, clipped,
  with 0 to 2 LSB of noise;
* gauss: sums of one to four Gaussian outer products, weights over five
  decades;
* rows: proportional rows, a shape of cosines or Gaussian values with row
  gains and phases, plus a pattern of up to 2 LSB;
* combo: integer combinations (weights -3 to 3) of one to three bases at
  8,000 to 32,767, divided by 1 to 5 toward zero and clipped, so that C lies
  within about an LSB of a lower rank.

The local search (``make q-search``) scans 50,000 sets of each kind at
``EPSILON`` 64, 128, 256, 1024 and 65535, and from the 14 worst of each kind
and value takes 3,000 steps, each moving one to four parts of Cl by one or
two units and keeping the change when the error does not fall. The worst set
found for each kind and value is kept in ``tests/cases/q_search`` (written by
the run, with its generator named in each file).

The results do not depend on the worker count: a survey of 3,000 sets at 5
and at 14 workers, and a search from 500 sets at 3 and at 14 workers, gave
the same output byte for byte. All runs were made on 2026-12-26 at 14
workers; times are UTC.

=======
2. Runs
=======

=====  ==============  =======  =================================  ==================================
Run    Time            Commit   Sets and bound                     Result
=====  ==============  =======  =================================  ==================================
M01    03:07 to 03:18  7d1d5b7  rank, gauss, rows; 3.6 M solves;   worst 1.253, pass
                                bound 4
M02    03:19 to 03:23  7d1d5b7  the same kinds at ``EPSILON`` 32,  worst 1.833 at 4, pass
                                16, 4, 1; 1.2 M solves; bound 4
M03    03:28 to 03:42  d3c6256  four kinds; 4.8 M solves;          worst 6.110 (combo, ``EPSILON``
                                bound 4                            64), fail: 1 solve over
M04    03:55 to 04:10  1710171  four kinds; 4.8 M solves;          worst 6.110 at 64 (limit 18), pass
                                bound 2 + 1024 / ``EPSILON``
M05    04:10 to 04:16  1710171  search, 280 starts of 3,000        worst 7.568 at 64 (limit 18), pass
                                steps; bound as M04
M06    06:56 (2 s)     a84cb0e  RTL solver testbench, 48 cases     Ql and qexp equal the model's on
                                with the 20 sets of M05 and the    every case and chain solve, pass
                                tie set; chain cases
=====  ==============  =======  =================================  ==================================

The outputs are in ``runs/excerpts/m01-q-precision.txt`` to
``m06-check-solver.txt``. M06 is ``make check-solver`` on the working tree of
commit a84cb0e with the solver cases written again by
``tests/cases/solver/make_cases.py``, which adds the sets of
``tests/cases/q_search`` and ``tests/cases/checks/q_tie.txt`` at the
``EPSILON`` of each file as cases 27 to 47; that change is committed with
this record.

M01 and M02 found nothing over 1.9 units even at ``EPSILON`` 1, where the
named set of section 4 lies 150 units off; that set is an integer
combination of two bases, truncated and clipped, which none of their kinds
draws. A scan of such combination sets with a script that was not kept
reached 1.93 units at ``EPSILON`` 64 in 200,000 sets, and a local search
with it about 7.3 at 64, 5.3 at 128 and 3.1 at 256. The combo kind was then
added (d3c6256), and M03 failed the bound of 4 on combo set 166673 (6.11 at
``EPSILON`` 64; 5.45 at 66, 3.14 at 72, 1.79 at 128 and 1.24 at 256 on the
same set). By the reasoning of section 4.8, the error that falls with
``EPSILON`` comes from the factorization: the first pivot's update of A
cancels by about the ratio of the largest diagonal to ``EPSILON``, and its
48-bit roundings then reach the weak part of Q. The bound of section 4.8,
2 + 1024 / ``EPSILON``, was set from M03 and the searches with a margin of
about two, and M04 and M05 check it.

=====================
3. Survey M04 and M05
=====================

Worst error of a solve in M04 for each kind and ``EPSILON`` (400,000 solves
each):

======  =======  =======  ======================
Kind    64       256      drawn, 65 to 65535
======  =======  =======  ======================
rank    0.994    0.872    1.253
gauss   0.803    0.797    0.904
rows    0.980    0.982    0.929
combo   6.110    1.241    3.145
bound   18       6        2.02 to 17.8
======  =======  =======  ======================

Worst error found by M05 from the 14 worst of 50,000 drawn sets of each kind:

======  =======  =======  =======  =======  =======
Kind    64       128      256      1024     65535
======  =======  =======  =======  =======  =======
rank    1.448    1.203    0.716    0.967    1.283
gauss   0.803    0.542    0.971    0.715    0.975
rows    1.097    0.982    1.022    0.574    0.929
combo   7.568    4.704    2.715    1.068    1.000
bound   18       10       6        3        2.02
======  =======  =======  =======  =======  =======

In M04 the drawn ``EPSILON`` of the worst rank set is 14965 (bound 2.07) and
that of the worst combo set 72 (bound 16.2). In the rows of M04 other than
combo, each worst solve is a value clipped at 32767 (its exact value less
than one unit above) or a value at qexp 0 or 1. The smallest ratio of
bound to error found is 1.57 (rank at 65535), and at 64 it is 2.38.

===============
4. Named sets
===============

``tests/cases/checks/q_tie.txt`` is a lane C of rows alike at ``EPSILON``
256. The solver's Ql equals the exact Q rounded into the lane format in 127
of 128 values; Ql[1][0] is (-10798, -2666) where the exact value is
(-10797.67665, -2665.49980), 0.0002 units from the rounding tie, and its
error is 0.50. With the model's nulling measure (100 tones of amplitude
6,000, seed 4242 of ``model/check_model.py``) this Ql keeps 3.7e-3 of the
coupling and the exact Q in lane format 4.4e-4, so the limit of twice the
exact Q's share plus 2^-13 (1.0e-3) fails on a value that is within 0.5
units. This measurement was made once from the command line with the
functions of ``model/check_model.py`` and is not a make target.

``tests/cases/checks/q_weak_epsilon_1.txt`` is a rank-2 set at full scale
with ``EPSILON`` 1: Ql[0][0] is (-8821, 150) where the exact value is
(-8867.35454, -0.13447), an error of 150.13, over the bound at 64 (18).
``make check-cases`` requires the first to pass and the second to fail.

=================
5. Not done
=================

* The bound is not proved for every lane C: the survey and the search give
  lower limits of the largest error, and a longer or different search may
  find more.
* The RTL was not run on the survey's 4.8 million solves; the model stands
  for it there. It was run on the search's worst sets and the tie set (M06).
* The bench's and the model's nulling checks were not changed; they keep
  their own limit on their own sequences.
