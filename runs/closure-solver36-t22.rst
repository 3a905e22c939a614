.. ----------------------------------------------------------------------------
.. closure-solver36-t22.rst  Solver at 36 bits: top T22c and sign-off
.. ----------------------------------------------------------------------------

##################################################
Solver at 36 bits: partition P25 and top T22c
##################################################

=========
1. Runs
=========

The solver's floating values were widened to 36-bit mantissas and its Z
block to 20 bits on 2026-12-25, and the top was laid out again on the
unchanged partition. The RTL is that of commit 1325db1, the flow that of
commit 6187c67. The partition's synthesis gave the netlist of P24 byte for
byte, so its layout stages were not redone, and only its GDS was streamed
again (P25). Both levels were built at 8 threads in the build folder of the
``solver36`` worktree. The runs are listed in the following table.

============  ==============  ================================================================
Run           Time            Content
============  ==============  ================================================================
S52           14:08 to 14:29  whole run of T20c with ``--record``, stopped after 18 checks once
                              the new RTL passed its testbench
T21           14:29 to 14:38  top of the new RTL on the flow of commit de7f8fc, empty routed
                              ECO list
F13           14:38 to 14:39  flat timing of T21: fails setup at SS on 9 ends
T22           14:42 to 14:51  the collector's reset synchronizer placed beside its valid register
F14           14:51 to 14:55  flat timing of T22: fails setup at SS on 32 ends
T22a, F14a    14:57 to 15:02  routed ECO list of 10 lines and 120 hold cells shrunk; 2 ends fail
T22b, F14b    15:03 to 15:07  three more cells; flat timing passes every mode and corner
H06           15:08 to 15:20  layout checks, skew, equivalence, scan and reset checks, hand-off
                              views and routed-netlist simulations on T22b
S53           14:44 to 16:02  whole run of the partition with ``--record``: SIGNOFF PASS
S54           15:08 to 16:49  whole run of T22b with ``--record``: clocks fails, stopped during drc
T22c, F14c    16:40 to 16:45  three more cells on the collector's clock and data paths; flat
                              timing passes every mode and corner
S55           16:50 to 18:27  whole run of T22c with ``--record``: SIGNOFF PASS
S56           16:50 to 17:45  clocks, slack and electrical on T22c, beside S55: slack and
                              electrical pass, stopped during clocks once S55 had passed it
H07           16:51 to 17:08  the project's layout, skew, equivalence, scan and hand-off checks
                              on T22c
C04           18:37 to 19:08  clean CI of commit 599bb0a in a fresh clone: every step passes
                              (1,833 s), and its routed DEF of both levels equals P25's and
                              T22c's byte for byte
============  ==============  ================================================================

S53 was started before the top's ECO, since the partition's inputs do not
depend on it, and ran at 4 jobs beside the top's layout and S54 at 8 jobs.

==================
2. Solver
==================

The factored solver of commit 1d67018 left 6 of the 108 probe-draw tones
and 1 of the 36 proportional-row tones of the bench's ``rls`` run above the
limit of twice the exact regularized Q's share plus 2^-13, at up to 3.4
times that share. The model was run with each rounding of the solver made
exact in turn. Three roundings each failed the run by themselves: A = N(G, 0)
at 24 bits, which perturbs G by up to 2^-24 of its largest diagonal (about
128 against EPSILON 256 on these couplings), T = V D^-1 at 24 bits, and Z
at 16 bits. T at 28 bits alone still left 3 of 108 tones over the limit. The
model's widths were then raised together, with the results in the following
table for the bench's two sequences and 40 more probe draws of four updates
each that the bench does not hold.

==================  ===================  ==================  ======================
Mantissa, Z block   Probe draws (108)    Rows (36)           40 more draws (480)
==================  ===================  ==================  ======================
24, 16 (1d67018)    6 over, 3.44 x       1 over, 2.29 x      24 over, 3.34 x
32, 20              3 over, 3.99 x       0, 1.27 x           9 over, 5.26 x
34, 20              2 over, 2.42 x       0, 2.03 x           1 over, 2.56 x
36, 18              3 over, 2.43 x       0, 1.07 x           2 over, 2.95 x
36, 20 (chosen)     0, 1.63 x            0, 1.29 x           0, 2.07 x
40, 20              0, 1.43 x            0, 1.15 x           0, 2.67 x
==================  ===================  ==================  ======================

Each cell gives the tones over the limit and the worst ratio to the exact
Q's share. The experiments were scripts outside the repository. The
model's widths are those of the chosen row (commit 2e4869b). The RTL of
commits 9811bf7 to 1325db1 widens the multiplier to 36 x 20 bits, takes a
36-bit b operand in two beats of 18 bits and merges them in a stage of its
own, and widens the alignment, the accumulator (82 bits), the normalizer and
the divider (36 quotient bits). The solver testbench matches the model bit
for bit on its 26 cases and every solve of the chain cases once the
C-saturation chain's vectors were written again (commit 7f2f5e9). The
figures are compared in the following table.

=========================================  ======================  ======================
Figure                                     24 and 16 bits          36 and 20 bits
=========================================  ======================  ======================
bench, probe draws, tones over the limit   6 of 108                0 of 108
bench, proportional rows, over the limit   1 of 36                 0 of 36
model, rank-2 set, coupling left           1.7e-4                  2.1e-4
cycles a solve, reads in 8 cycles          1,949                   2,011
cycles a solve, late reads                 up to 2,022             up to 2,084
solver alone, synthesized cells            28,537                  37,672
solver registers                           5,298                   6,741
=========================================  ======================  ======================

The solver's cells come from a synthesis of the solver alone at 833 ps in a
scratch folder (7 ps to spare by the synthesis estimate on the new RTL, 9 ps
on the old), not from the layout. The exact Q's share on the rank-2 set is
1.7e-4 as well, and both stay within the model's limit.

==========================
3. Top T21 to T22b
==========================

The top's synthesis grew from 66,650 to 75,962 cells, the solver's 36 x 20
multiplier among them, and its estimate of the slack with the clock tree
stayed about the same (4 ps against 7 ps). T21, on the flow as it was,
failed flat timing at SS on nine ends (F13)::

    tone_out_valid (output)              1217.1 1233.9  -16.8 (VIOLATED)   (T21)
    tone_out_data[142] (output)          1217.1 1225.2   -8.1 (VIOLATED)
    u_part3/u_coef.cup_rd_subband_q[1]$_DFF_P_/D  1525.8 1527.7   -2.0 (VIOLATED)

``tone_out_valid`` is the AND of the collector's output valid register and
the collector's synchronized reset, an AO21 gate and an inverter in the
netlist, so that a reset drops the valid at once. The placer had put the synchronizer at x = 288 um
among the collector's other reset loads, and the port stands at x = 783 um,
so the path ran through seven repeaters. Placement now moves both stages of
that synchronizer beside the valid register before the chains are stitched
(T22), and the end left the failing list. The other misses were of the kind
met on every layout since T18: tone_out ends from the collector's registers
through BUFx2 rebuffers and HB1xp67 port buffers, and tone_in ends into the
hub's skid through hold cells. The routed ECO list upsizes the drivers and
port buffers of four tone_out ends, each with 75 to 88 ps of hold at FF, and
three cells on the paths into ``u_hub.skid_tail`` and
``u_collector.output_valid``. The hold-cell list, written by
``make eco-hold-list`` from T22, shrinks 120 hold cells for 159 ends.

===============  ==========================  ====================  ====================
Layout           Cells changed (list lines)  Flat setup at SS      Flat hold at FF
===============  ==========================  ====================  ====================
T21              0                           -16.8 ps (9 ends)     not run
T22              0                           -9.5 ps (32 ends)     not kept
T22a             130                         -0.5 ps (2 ends)      +11.4 ps
T22b             133                         +2.2 ps               +11.4 ps
T22c             136                         +3.6 ps               +11.4 ps
===============  ==========================  ====================  ====================

The fast corner's runs of F13 and F14 were not made or not kept: F13
stopped at its first failing run, and F14a wrote over F14's reports. Hold at
SS is +29.6 ps on T22b, and setup in shift is 0 ps at a lockup
latch, which borrows time. The router reported no violation after each ECO.
T20c's list, which names instances of that layout, is kept in
``runs/eco/t20c-eco.txt`` and runs only with the flow of commit de7f8fc.

The whole run of T22b (S54) failed one check, clocks, on the collector's
output registers::

    fail port_skew/func/SS/clk: 0.045865 ns (at most 0.04165),
        u_collector.tone_out_data[139]$_DFFE_PP_/CLK at 0.8419, mean 0.7961;
        65 of 1014 port registers over
    fail slew/func/TT: 64.982 ps (at most 60),
        u_collector.tone_out_data[92]$_DFFE_PP_/CLK; 24 of 26513 pins over

The collector's gated clock (net ``_027309_``) has a tree of its own. After
the tree was built, the flow moved 25 of its output port registers from
their late leaves onto the next level up, the net of
``clkbuf_2_4__f__027309_``, because its arrival lies nearer the mean that
the output budgets count from. That BUFx4 then drove 28 loads at 65 ps of
slew at TT, and the leaves below it, with 65 more port registers, arrived up
to 45.9 ps after the mean at SS. The flow's own timing and flat timing do
not check either limit. Flat timing with that buffer as a BUFx12 failed
setup by up to 20.9 ps on paths from ``tone_out_ready`` into the same
registers, and as a BUFx8 by up to 14.1 ps, through a BUFx4 driving 46 loads
and an HB1xp67 hold buffer whose paths had 52 to 58 ps of hold at FF. T22c
makes the clock buffer a BUFx8 and upsizes those two cells. The ECO routes
the resized clock buffer's tree nets again, which it did not do for clock
nets before. S54 was stopped during drc, since every check that it had
ended but clocks passed, its top mutant group among them (survivor 94, as
before), and the layout had changed.

=====================================
4. The project's checks (H06, H07)
=====================================

The project's own checks gave the following results, H06 on P25 and T22b
and H07 on P25 and T22c. H07 did not repeat the reset simulations, whose
netlists are the synthesized ones.

========================================  ==========================  ==========================
Check                                     H06 (T22b)                  H07 (T22c)
========================================  ==========================  ==========================
top layout checks                         11 of 11 pass               11 of 11 pass
top chains                                8 of 3,312 to 3,313 flops,  the same
                                          26,502 of 26,502 flops
hold buffers, top                         0.94% of the cell area      0.94%
skew across the hierarchy                 70.1 ps against 120 ps      67.9 ps
equivalence, RTL to synthesized top       equivalent                  not repeated
equivalence, synthesized to routed top    equivalent                  equivalent
scan shift                                32 of 32 chains             32 of 32 chains
four-state reset, RTL and netlist         pass                        not repeated
flat timing on the bad input              fails setup (-497.8 ps)     fails setup (-496.4 ps)
                                          and hold (-470.4 ps)        and hold (-469.9 ps)
hand-off views                            14 of each level            14 of each level
routed-netlist simulations                12 of 12                    12 of 12
========================================  ==========================  ==========================

The hand-off runs take the same cycles as H04 and H05. The top's netlist
traces 109,176 flops and 35 lockup latches on 32 chains.

==================
5. Sign-off
==================

Both levels pass their whole runs with ``--record``. S53, the partition's,
ends SIGNOFF PASS with 28 checks passing and six not applicable. Its bench
passes all 15 runs and its mutant group leaves the five survivors of the
earlier runs (13, 17, 22, 23 and 108). S55, the top's, ends SIGNOFF PASS
with 29 checks passing, drc on its 1,027 windows and levels against S53
among them, and its mutant group leaves survivor 94 as before. The figures
are compared with those of the previous RTL's runs in the following table.

========================================  ======================  ======================
Figure                                    S49, S50 (P24, T20c)    S53, S55 (P25, T22c)
========================================  ======================  ======================
partition verdict                         SIGNOFF OPEN            SIGNOFF PASS
top verdict                               stopped during drc      SIGNOFF PASS
bench, failing runs                       ``rls`` (nulling)       none
partition setup, hold (FF)                0 ps (latches), +3.0    0 ps (latches), +3.0
top setup at flip-flops, hold (FF)        +6.5 ps, +9.4 ps        +6.3 ps, +10.5 ps
top worst slew                            272.7 ps                259.3 ps
top port skew at SS, clock slew at TT     within limits (S51)     30.1 ps, 46.1 ps
top IR drop, VDD and VSS                  1.57%, 1.65%            1.57%, 1.65%
top cells, synthesis report               66,650                  75,962
========================================  ======================  ======================

The top's setup at flip-flops is read from the slow corner's report of
mode ``func``, whose first ends are the solver's normalizer and the hub's
skid (+6.3 and +6.4 ps); the check's own worst is 0 ps at a lockup latch,
which borrows time. The top's port skew and clock slew are those that
failed S54. Nothing was left unchecked by these runs but what the sign-off
command leaves out by its notes (the drc draw of 1,027 of 5,135 windows,
typical-only memory views, one RC corner).
