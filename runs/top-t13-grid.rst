.. ----------------------------------------------------------------------------
.. top-t13-grid.rst  Top T13, dense M8 and M9 grid for the static drop
.. ----------------------------------------------------------------------------

##################################################
T13 top with a dense M8 and M9 grid
##################################################

==========
1. Run
==========

T13 is the flow of commit 948072d on the frozen RTL (96a6762) and the
partition of P21, built in the main build folder on 2026-12-23 from 01:24 to
01:34 at 8 threads. Only the top's power grid differs from T12. The whole
sign-off run S25 of the top read T13 from 01:54. The project's own checks
ran beside it: layout checks, equivalence of both netlists, flat timing in
every mode and corner (F03, after commit e6a82d3), skew across the hierarchy,
scan shift through all 32 chains and the four-state reset run.

=============
2. Reports
=============

S19 failed the static drop on T12, with the bumps as sources:

.. code-block:: text

   fail drop/VDD: 2.1879 % (at most 1.9), 15.3 mV at u_part1 (295.38, 142.969)
   fail drop/VSS: 2.3831 % (at most 1.9), 16.7 mV at u_part3 (697.14, 143.752)

The current file of S24, the ir group alone on T12 (01:08 to 01:50, stopped
after VDD had read the same 2.19%), shows how the solver treats a partition. Its 92.7 mW
is drawn at one node of each M6 supply pin, at the partition's centre line,
and every M6 pin takes its current from the two M7 straps of its rail that
cross it nearest that line:

.. code-block:: text

   M6 294.0000,144.9030 -> M6 295.3800,144.9030   1.869e-03 A
   M6 304.8000,144.9030 -> M6 295.3800,144.9030   0.543e-03 A

==============
3. Diagnosis
==============

Each partition's 132 mA must cross the top's grid to one vertical line. On
T12 the M8 straps of a rail came in groups of three under each bump row, so
an M7 strap ran up to 19 um from a feed of its rail, and each M8 group
carried a bump's current up to 25 um sideways. With 0.4 ohm a square on M7,
M8 and M9 in the sign-off kit, the estimate is about 5 mV along M7, 4 to
5 mV along M8, and 1 to 3 mV in the M6 pins and vias, which with the
partition's 2.6 W/mm2 (against 1.66 in the plan) accounts for most of the
15 mV.

=============
4. Fix
=============

M8 carries power only, so it now alternates VDD and VSS every 3 um over the
whole die (1.6 um straps). No M7 strap runs more than 6 um from a feed of
its rail, and M8 spreads the bumps' current with 27% of its area for each
rail. Under each pad the three M9 straps are 3.2 um wide, and one more
1.6 um strap of the rail runs in each gap between pad columns. pdngen drops
a strap that comes closer to one of its own net than about its width, so
five 1.6 um straps 3 um apart under a pad were not drawn, which the first
attempt showed. The M7 to M8 and M8 to M9 via arrays are capped at six rows
and columns. The bump script now stops when no pad of a rail lies on the
die, after a loop variable in the grid script had hidden every pad once.
Before S25, S24's drop script for each rail was run again outside the
sign-off command on T13's DEF, with T12's instance power and T13's feed
points, as a diagnosis: 1.63% on VDD and 1.61% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - T12 (S19)
     - T13 (S25)
   * - Static drop VDD
     - 2.19%
     - 1.61%
   * - Static drop VSS
     - 2.38%
     - 1.59%
   * - Setup WNS, flow, SS
     - 0.0 ps
     - 0.0 ps
   * - Hold WNS, flow, SS and FF
     - +20.4 and +8.6 ps
     - +9.2 and +5.2 ps
   * - Hold-buffer area
     - 5.84%
     - 6.53%
   * - Flat setup WNS, SS
     - -1.4 ps
     - -19.0 ps
   * - Flat hold WNS, SS
     - +10.6 ps (FF)
     - +0.8 ps
   * - Register clock spread, flat
     - 66.7 ps
     - 72.4 ps

==================
5. Flat timing
==================

Flat timing read the SDC before the SPEF files, so the port budgets took
their reference register from unannotated clock arrivals. Commit e6a82d3
reads the parasitics first, which moved a hold miss on ``u_hub.stopped`` from
-1.3 ps to +0.8 ps. Two setup misses at SS stay, in ``func``, ``capture`` and
``bist``:

.. code-block:: text

   tone_in_ready (output)               1145.7 1164.7  -19.0 (VIOLATED)
   tone_out_valid (output)              1229.7 1236.5   -6.8 (VIOLATED)

Both are output budgets. Flat, the reference register is a partition
register (``u_part4/p_ceiling[6]``, 754.7 ps early at SS), because the
partitions' 82,674 registers take part in the mean, while the sign-off slack
check times the partitions by their views and takes the mean over the top's
registers. S25's slack check passes both ports. The miss is listed in
``signoff/pending`` under the key ``flat_timing``. F04 repeated flat timing
and skew on T13e from 05:13 to 05:23 with the same figures, and the scan
shift passed all 32 chains of T13e's netlists, as did layout checks (10 of
10) and the equivalence of T13e's netlist with the synthesized one.

=====================
6. Electrical miss
=====================

S25 failed one pin in every mode at SS and TT:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst rebuffer10705/A 0.3462 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst rebuffer10705/A 0.3231 ns (at most 0.32)

``net1627`` carries ``u_part5/tout_data[54]`` from ``rebuffer1627``
(BUFx6f) in the channel between ``u_part4`` and ``u_part5`` to
``rebuffer10705`` at the top of the spine, 197 um of M7 down the 12 um
channel east of ``u_part4``, which has no rows. Its wire is 2.7 kohm and
53 fF in the sign-off command's extraction and 2.7 kohm and 50 fF in the
flow's. The flow's timer gives 207 ps at the load, the sign-off timer 346 ps,
so the flow's repair never saw it. 40 other nets cross that channel, 26 of
them from BUFx10 drivers, and all pass.

Three ways were tried on a copy of T13 in a build folder of its own:

* A buffer halfway along the wire, from an ECO list. The channel has no
  rows, so legalization put the buffer beside the driver.
* A non-default rule five times as wide on M4 to M7. It routed clean, but
  the flow's extraction and OpenROAD's with the sign-off command's rules
  file both still read 2.7 kohm for the wire.
* A larger driver. OpenSTA in openroad, on S25's database, parasitics and
  Liberty at SS with ``replace_cell``, reads 346 ps at the load as S25 did,
  314 ps with BUFx12f and 308 ps with BUFx16f.

The last is kept as the routed ECO stage (``flow/seaway/eco.tcl`` and its list
``flow/seaway/eco.txt``), between routing and finish. A cut of every wire at
100 um in the route stage (T14, not kept) took 1,391 buffers and left the
flow at -6.6 ps of setup in the solver's multiplier.

======================
7. Not run, or open
======================

The whole sign-off run on the ECO layout (T13e) has not been made. Its
electrical and slack groups alone are run S26: electrical passes 25 of 25
items (worst slew 315.7 ps, at ``rebuffer26479/A``, against 320 ps) and
slack 78 of 78. S25 was stopped at 04:33 during drc and mutants, because its
drc had read 72 of 1,056 windows in two hours beside the other groups. S27
ran drc and levels alone on T13e at twelve jobs from 04:36 to 06:42 and
passed both (drc 3 of 3 items on 1,056 of the die's 5,280 windows, the
sample that the command draws). The mutants of the same RTL and
bench were caught 30 of 30 in S21, and S25 did not reach their end.
