.. ----------------------------------------------------------------------------
.. closure-i18-t20.rst  Layouts and sign-off of the RTL and scan repairs
.. ----------------------------------------------------------------------------

###################################################
RTL and scan repairs: partition P24 and top T20c
###################################################

=========
1. Runs
=========

Four repairs were laid out together on 2026-12-25. The solver factors G and
forms Q from C and the factors (the specification's section 4.8). The TAP
updates its instruction and BIST request on the falling edge of TCK. The
BIST busy bit is a register. Every flop with an asynchronous clear stands
behind a scan mux on a top chain. The RTL is that of commit 4855121. Both
levels were built at 8 threads in one build folder. The runs are listed in
the following table.

============  ==============  ================================================================
Run           Time            Content
============  ==============  ================================================================
P24, T20      09:20 to 09:36  partition, the same DEF and netlist as P23 byte for byte, and the
                              top on its views with an empty routed ECO list
F12           09:40 to 09:42  flat timing of T20: fails setup at SS on 14 ends
S48           09:42 to 10:04  ``--only slack`` on T20: 78 of 78 pass
T20a          10:05 to 10:06  routed ECO list of 33 lines (section 3)
F12a          10:07 to 10:08  flat timing of T20a: 2 ends fail, 22 within 1.5 ps
T20b          10:09 to 10:10  24 more hold cells shrunk
F12b          10:11 to 10:12  flat timing of T20b: 2 tone_out ends fail
T20c          10:13 to 10:15  six more cells (63 changed in all)
F12c          10:15 to 10:16  flat timing of T20c: every mode and corner passes
H05           10:16 to 10:20  layout checks, skew, equivalence, scan and reset checks; hand-off
                              views and routed-netlist simulations (10:47 to 10:54)
S49           10:45 to 12:07  whole run of the partition with ``--record``
S50           10:45 to 12:24  whole run of the top with ``--record``, stopped during drc
S51           12:25 to 13:29  the checks that S50 had not ended, drc at 12 jobs
============  ==============  ================================================================

A picture target called with 4 threads at 10:25 rebuilt both levels at that
count, since the stages' stamps hold the thread count, while two whole runs
had started on the 8-thread layouts. Both runs were stopped, both levels
were built again at 8 threads (10:34 to 10:44), flat timing gave F12c's
figures to the last digit, and S49 and S50 were started on that build. H05
was run again on it.

==================
2. Solver
==================

The previous solver formed G^-1 explicitly by a Gauss-Jordan sweep on 24-bit
mantissas. While C has rank 1 to 3, the strong directions of C sit about
2^27 below the largest entries of G^-1, so C^H W no longer cancelled the
coupling, and qexp came from a difference of two values that agreed only to
rounding. The new solver factors G = U^H D U, inverts U and forms each Q
value from C in two integer sums, with qexp from the Q values themselves.
The RTL matches the model bit for bit on the solver testbench's 26 cases and
on all 613 solves of the chain cases (``make check-solver``). The figures
are compared in the following table.

=========================================  ======================  ======================
Figure                                     Sweep (RTL e48bce4)     Factored (4855121)
=========================================  ======================  ======================
rank-1 set, model, coupling left           6.4e-2 (qexp 10)        1.1e-4 (qexp 0)
rank-2 set, model, coupling left           8.2e-1 (qexp 8)         1.7e-4 (qexp 2)
bench, probe draws, tones over the limit   100 of 108              6 of 108
bench, proportional rows, over the limit   32 of 36                1 of 36
bench, worst tone against the exact Q      up to 1.17 of coupling  3.4 times the exact Q
cycles a solve (reads in 8 cycles)         1,315                   1,949
solver cells, synthesized                  26,639                  30,685
=========================================  ======================  ======================

The solver's cells and cycles were measured in the solver's own build and
testbench. The bench's limit is twice the share that the exact regularized Q in lane
format leaves, plus 2^-13, for each tone. The seven tones over it keep about
1e-3 of their coupling, as the exact Q's tones do. In the model, a T of
about 28 bits instead of 24 removes them, and 16-bit Z rounding adds a
little, so the limit is the specified arithmetic's and stays listed in
``signoff/pending``.

==========================
3. Top T20 and its ECO
==========================

The top's synthesis grew by 3,965 cells, most of them in the solver. With
an empty routed ECO list the sign-off slack check passed on T20 (S48, setup
0 ps at a lockup latch, hold +12.5 ps), but flat timing failed at SS on ten
tone_out ends and four tone_in ends, as the following lines of F12 show::

    tone_out_subband[2] (output)   1207.5 1232.7  -22.8 (VIOLATED)   (T20)
    tone_out_data[217] (output)    1210.0 1229.3  -19.3 (VIOLATED)
    u_hub.g_skid[1].data[190]$_DFF_P_/D  1516.3 1519.0  -2.7 (VIOLATED)

The tone_out paths ran from the collector's output registers, clocked about
110 ps after the registers that the port budget counts from, through BUFx2
rebuffers at over 100 ps of slew and HB1xp67 port buffers. The tone_in
paths ran through an HB4xp67 and an HB3xp67 hold pair with 45 to 50 ps of
hold at FF. The list upsizes the port buffers and weak drivers of the
failing tone_out ends and shrinks the HB3xp67 of each tone_in bit within
1.5 ps of the limit. Each ECO left a few ends short, so three were needed.

===============  ==========================  ====================  ====================
Layout           Cells changed (list lines)  Flat setup at SS      Flat hold at FF
===============  ==========================  ====================  ====================
T20              0                           -22.8 ps (14 ends)    +9.7 ps
T20a             33                          -0.2 ps (2 ends)      +9.7 ps
T20b             57                          -2.6 ps (2 ends)      +9.7 ps
T20c             63                          +1.5 ps               +9.7 ps
===============  ==========================  ====================  ====================

The router reported 0 violations after each ECO. T19a's list, which names
instances of that layout, is kept in ``runs/eco/t19a-eco.txt`` and runs only
with the flow of commit e7a1ca1.

=================================
4. Scan and the project's checks
=================================

The 18 flops with an asynchronous clear (the two stages of the four reset
synchronizers and the TAP's state, instruction, TDO enable and BIST request)
each stand behind an AO22x1 scan mux and lie on top chains 24, 26, 27 and
28. The chain check now counts every sequential cell. On T19a it fails
(23,887 of 23,905 flops on chains), and on T20c it passes. H05 gave the
following results on T20c.

========================================  ================================================
Check                                     Result
========================================  ================================================
top chains                                8 of 3,132 to 3,133 flops, 25,059 of 25,059
                                          flops on chains, 11 lockup latches
partition chains                          4 of 3,444 to 3,445 flops, 13,779 of 13,779
hold buffers, top                         1.18% of the cell area
skew across the hierarchy                 71.1 ps against 120 ps
equivalence, synthesized and routed       equivalent at both levels
scan shift                                32 of 32 chains
four-state reset                          RTL and netlist pass
flat timing on the bad input              fails setup and hold, as it must
========================================  ================================================

==================
5. Sign-off
==================

S49, the partition's whole run, ends SIGNOFF OPEN: 24 checks pass, six are
not applicable, and bench, coverage, mutants and gate-level simulation are
open, all on ``signoff/pending``. Its bench fails only the ``rls`` run, with
the figures of section 2, and the gate-level runs fail that run alone on
both netlists, from every start, with the same ratios. The partition's
setup slack is 0 ps at its lockup latches, its hold +3.0 ps at FF and its
static IR drop 0.33% and 0.39%, as P23's in S43.

S50, the top's whole run, had ended 22 checks when it was stopped during
drc, which reads 1,027 windows and had read 46 of them in 75 minutes at four
jobs beside S49. Of the 22, 18 pass (crossings among them, with the BIST
busy bit now a register and its waiver gone) and four are open as in S49.
The top's setup slack is 0 ps at a lockup latch and +6.5 ps at flip-flops
(``u_hub.g_skid[1].data[70]``), its hold +9.4 ps at FF, its worst slew
272.7 ps at ``rebuffer17470/A`` and its static IR drop 1.57% and 1.65%.
S51 ran the checks that S50 left (drc, levels, clocks, sdc, constrained,
exceptions and goals) at 12 jobs, ending at 13:29. Clocks, sdc, constrained,
exceptions and drc (1,027 windows drawn of 5,135, the draw of every run) pass,
and frozen, rebuilt and antenna are not applicable. Levels is open, because
the partition's run S49 is open for the listed items. Goals ends in error,
because its figures (bench rates and latency, die area) come from checks that
S50 ran and S51 did not. S49's bench measured the same rates and latency
(113.5 and 92.1 M tones/s, 89 cycles) and the top's outline check the die
(504,561 um2), within their goals, but no sign-off run has judged the goals
on this layout. The top has therefore no completed whole run on this RTL.

Short excerpts of S49, S50, S51 and F12c are in ``excerpts/``.
