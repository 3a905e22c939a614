.. ----------------------------------------------------------------------------
.. closure-i24-t23.rst  Solver at 48 bits: top T23e and sign-off
.. ----------------------------------------------------------------------------

##################################################
Solver at 48 bits: partition P25 and top T23e
##################################################

=========
1. Runs
=========

Two faults of the solver were mended on 2026-12-25 and the top was laid out
again on the unchanged partition. With ``EPSILON`` 0 and a lane C of
dependent rows, a pivot that rounded below zero went on to the divider,
because the RTL compared the signed pivot with an unsized, unsigned zero
(case S-3 of the design review). With four receive chains that see the array
alike at couplings up to 0.3, the 36-bit roundings of the factorization left
up to 7 times the exact regularized Q's share of the coupling (case S-2).
The RTL is that of commit f332c1f, the flow that of commit 82484c9. Both
levels were built at 8 threads in the build folder of the ``i24`` worktree,
which started with a copy of the ``solver36`` folder. The runs are listed in
the following table.

============  ==============  ================================================================
Run           Time            Content
============  ==============  ================================================================
P25           21:00 to 21:24  the partition built three times on the flow with the port-clock
                              change; the third, whose partition path is that of the earlier
                              flow, gives P25's DEF and netlist byte for byte
T23, F15      21:44 to 21:53  top of the new RTL, port registers moved only to leaf nets (3
                              moved), empty ECO lists; flat setup fails at SS on 50 ends
T23b, F15b    22:05 to 22:14  branch nets allowed up to twice their loads: the same 3 moves
                              and the same layout
T23c          22:24 to 22:33  the same layout again; the hold-cell list written from flat
                              timing (90 cells for 162 ends)
T23d, F15d    22:35 to 22:40  16 hand lines on four tone_out ends; 4 ends fail by up to 2.2 ps
T23e, F15e    22:46 to 22:50  9 more lines; flat timing passes every mode and corner
S57           22:27 to 23:38  whole run of the partition with ``--record``: SIGNOFF PASS
S58           22:52 to 23:24  whole run of T23e with ``--record``: electrical fails on two
                              input ports without a buffer; stopped
T23f, F15f    23:27 to 23:38  the ECO stage puts a buffer back on each input port that meets
                              logic directly; flat timing passes every mode and corner
S59           23:39 to 00:18  whole run of T23f with ``--record``: slack fails on one
                              partition input by 1.0 ps; stopped
T23g, F15g    00:18 to 00:23  two more cells; flat timing passes every mode and corner
S60           00:23 to 01:39  whole run of T23g with ``--record``: SIGNOFF PASS
H08           22:59 to 00:27  the project's layout, skew, scan, equivalence, reset and
                              hand-off checks
============  ==============  ================================================================

A make call at 4 threads (23:09) started the partition's floorplan,
placement and clock tree again, because the stage stamps count the thread
count, and was stopped during the clock tree. The next call at 8 threads
built the three stages again, whose clock-tree database then gave the same
routing-stage inputs, so the routed partition and its views and GDS were
not touched. S57 reads only the routed partition and was not affected.

A run of the top's clock-tree stage without the load limit moved 13 port
registers (22:14 to 22:24) and was not routed.

==================
2. Solver
==================

The model was run on surveys of lane C versions and coefficient sets, with
the limit of twice the exact regularized Q's share plus 2^-13 over 100
random tones of amplitude 6,000. The proportional-row surveys take 200 draws
of 12 updates each (2,400 versions) from a fresh state: a shape c_j with I
and Q uniform in +/-0.2 or +/-0.3, four gains uniform in 0.5 to 1.5, probes
uniform in +/-10,000 to +/-20,000, and one LSB of noise. The other surveys
are 200 draws of three updates from independent C (entries to 0.5 and 1.0,
probes to 15,000, 600 versions each), 300 coefficient sets of rank 1 to 3
scaled to 0.05 to 0.9 of full scale with 2 LSB of noise (low rank), 300 of
rank 1 to 3 at 0.6 to 1.0 of full scale with 1 LSB (full scale), and the set
"rows 8000" of the model's nulling check. The results are given in the
following table, as versions over the limit and the worst ratio to the
exact Q's share.

===========  ============  ============  ============  ===========  ===========  ===========
Mantissa, Z  Rows 0.3,     Rows 0.3,     Rows 0.2,     Independent  Low rank     Full scale
block        probes 15k    probes 20k    probes 10k    C to 1.0
===========  ============  ============  ============  ===========  ===========  ===========
36, 20       162, 6.43 x   122, 6.08 x   13, 3.39 x    12, 3.18 x   29, 6.41 x   14, 23.3 x
40, 24       9, 3.78 x     7, 2.90 x     0, 2.12 x     0, 1.99 x    8, 5.47 x    13, 12.0 x
44, 24       0, 2.06 x     1, 2.64 x     0, 1.50 x     0, 1.49 x    2, 2.99 x    4, 3.65 x
44, 28       0, 2.00 x     0, 1.96 x     0, 1.34 x     0, 1.40 x    1, 4.33 x    4, 3.65 x
48, 24       0, 2.18 x     0, 2.09 x     0, 1.50 x     0, 1.61 x    0, 1.56 x    0, 1.67 x
48, 26       0, 1.89 x     0, 1.56 x     0, 1.50 x     0, 1.16 x    0, 1.46 x    0, 1.55 x
48, 28       0, 1.89 x     0, 1.46 x     0, 1.19 x     0, 1.15 x    0, 1.56 x    0, 1.55 x
52, 28       0, 1.43 x     0, 1.46 x     0, 1.19 x     0, 1.15 x    0, 1.46 x    0, 1.06 x
===========  ============  ============  ============  ===========  ===========  ===========

With the Z block made exact at 36-bit mantissas, 139 of the 2,400 versions
at 0.3 and 15,000 were still over the limit, and with exact floating values
and a 20-bit block, 28: both roundings fail the survey alone. "Rows 8000"
kept 8.4e-3 of the coupling at 36 and 20 bits against 1.0e-3 for the exact
Q, 1.1e-2 with an exact Z and 2.9e-3 with exact floating values. The cause
is the first pivot's update of A, which cancels by about the ratio of the
largest diagonal to E, and Z's block, which holds the strong part of a tone
column at the exponent of the weak parts (the specification's section 4.8).
The model takes 48-bit mantissas and a 26-bit block (commit 598e00e), the
row chosen from the table. The experiments were scripts outside the
repository.

The RTL of commits 45a2464 to f332c1f widens the multiplier to 48 x 26 bits
(four unsigned 5-bit digits and a signed 6-bit top digit of b), the window to
104 bits, the accumulator to 106 bits, the bank to 48 bits, the Q and Z rows
to 76 bits and their rounding shifts to 8 bits, and the divider to 48
quotient bits. The leading-one search of the normalizer, a chain through 106
bits in the top's synthesis (1,077 ps), is a tree of pairs (f332c1f). The
pivot test and the alignment's clamp compare signed values (c518c99). The
figures are compared in the following table.

=========================================  ======================  ======================
Figure                                     36 and 20 bits          48 and 26 bits
=========================================  ======================  ======================
bench, nulling tones over the limit        1 of 168                0 of 168
bench, negative-pivot checks failing       8 of 15                 0 of 15
solver testbench, case at EPSILON 0        129 errors              passes
cycles a solve, reads in 8 cycles          2,011                   2,059
cycles a solve, late reads                 up to 2,084             up to 2,132
top synthesis, cells                       75,962                  90,624
top synthesis, solver cells                not recorded            54,580
top synthesis, estimate with clock trees   +4 ps                   +10 ps
=========================================  ======================  ======================

The 36-bit column's bench figures are those of the new testbench on the RTL
of commit 1325db1, run before the new RTL was merged. The solver testbench
matches the model bit for bit on its 27 cases and every solve of the chain
cases (``make check-solver``).

==========================
3. Top T23 to T23e
==========================

The flow now moves a late output port register only onto a tree net that
keeps within a load limit: a leaf up to the largest load count of the leaves
behind its clock gate, and a branch net up to twice its loads. This replaces
the hand-mended clock buffer of T22c. On T23 only 3 registers moved, 13
without the limit (38 on T22c, 25 of them onto one branch net), so most of
the collector's late port registers stayed on their leaves, and flat timing
failed four tone_out ends by up to 26.5 ps (F15)::

    tone_out_data[134] (output)          1215.0 1241.5  -26.5 (VIOLATED)   (T23)
    tone_out_data[233] (output)          1215.0 1236.2  -21.2 (VIOLATED)
    u_hub.g_skid[0].data[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1522.6 1530.9   -8.3 (VIOLATED)

The tone_out ends run from the collector's registers through an INVx1 and
two BUFx2 repeaters at 100 to 160 ps of slew into an HB1xp67 port buffer, as
on every layout since T18. The other 46 ends (the 36 of them that were read
were all skid registers of the hub) come from the tone_in ports
through hold cells. The hold-cell list was written from the layout's own
timing on the partition's views, which saw 2 of these ends. It is now
written from flat timing (``eco_paths.tcl`` reads both routed levels linked,
commit 073d986), and shrinks 90 hold cells for 162 ends. The hand lines
upsize the inverters, repeaters and port buffers of six tone_out ends and put
two hold buffers and a repeater on the paths from ``tone_in_first`` into
``u_hub.skid_tail`` and ``u_hub.next_beat`` in the low threshold.

===============  ==========================  ======================  ====================
Layout           Cells changed (list lines)  Flat setup at SS        Flat hold at FF
===============  ==========================  ======================  ====================
T23, T23b, T23c  0                           -26.5 ps (50 ends)      not run
T23d             106                         -2.2 ps (4 ends)        +11.4 ps
T23e             115                         +2.6 ps at flip-flops   +11.4 ps
T23f             115 and 2 port buffers      +2.2 ps at flip-flops   +11.4 ps
T23g             117 and 2 port buffers      +1.7 ps at flip-flops   +11.4 ps
===============  ==========================  ======================  ====================

Hold at SS is +20.9 ps on T23e, and setup is 0 ps at a lockup latch in every
mode, which borrows time. The lists of T22c are kept in ``runs/eco/`` and run
only with the flow of commit a688a7c.

S58, the whole run of T23e, failed one check::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_pwdata[15], apb_pwdata[7]

The placement's repair had taken the port buffers of these two inputs out
(T22c still had them), and no later stage puts one back. The ECO stage now
inserts a BUFx2 beside the pin of every input port whose net meets logic
directly, legalizes it and routes both of its nets (commit 6668959). T23f
has the two buffers, the router reports no violation, flat timing passes
every mode and corner (F15f: setup +2.2 ps at flip-flops at SS, hold +11.4
ps at FF and +20.4 ps at SS), and the top places 110,137 cells (93,958 on
T22c). S58 was stopped once the layout had changed; its 18 finished checks
are in ``excerpts/s58-seaway.txt``.

S59, the whole run of T23f, failed slack on one end that the sign-off
command times by the partition's view, and flat timing passed::

    fail setup/func/SS: -0.000988 ns (at least 0), pair_p_init[28]$_DFF_P_/QN to u_part3/cfg_p_init[12]; 1 of 58082 endpoints miss

The path runs from the top's register through an INVx2 and a BUFx2 driving
23.3 fF at 153 ps of slew, with 470 ps of hold at SS. T23g makes that BUFx2
a BUFx6f, and the HB4xp67 hold cell on the hub skid end of
``tone_in_data[97]``, the next end at +1.1 ps with 49.6 ps of hold at FF, an
HB3xp67. Flat timing F15g passes every mode and corner (setup +1.7 ps at
flip-flops at SS, hold +11.4 ps at FF and +20.7 ps at SS). S59 was stopped
after 19 checks (``excerpts/s59-seaway.txt``).

=====================================
4. The project's checks (H08)
=====================================

The project's own checks gave the following results on P25 and T23e, and
on T23g again after its ECO for the top's layout checks, skew, scan shift,
the equivalence of the routed top and the hand-off runs, with the same
results. The reset simulations read the synthesized netlists.

========================================  ==============================
Check                                     H08
========================================  ==============================
partition layout checks                   9 of 9 pass
top layout checks                         11 of 11 pass
top chains                                8 of 3,522 to 3,523 flops,
                                          28,181 of 28,181 flops
hold buffers, top                         0.93% of the cell area
skew in the partition, at the tree        13.1 ps against 60 ps
skew across the hierarchy                 54.7 ps against 120 ps
equivalence, RTL to synthesized top       equivalent
equivalence, synthesized to routed top    equivalent
scan shift                                32 of 32 chains
four-state reset, RTL and netlist         23 of 23 each
hand-off views                            14 of the top
routed-netlist simulations                12 of 12
the project's RTL checks                  check-survivors, check-proofs,
                                          check-window and check-solver
                                          pass
========================================  ==============================

The hand-off runs take the same cycles as H04 to H07. The top's netlist
traces 110,855 flops and 35 lockup latches on 32 chains. The partition's
hand-off views were not written again, since its layout is P25's.

==================
5. Sign-off
==================

Both levels pass their whole runs with ``--record``. S57, the partition's,
ends SIGNOFF PASS with 28 checks passing and six not applicable; its bench
passes all its runs and its mutant group leaves the five survivors of the
earlier runs (13, 17, 22, 23 and 108). S60, the top's, ends SIGNOFF PASS with
29 checks passing, drc on its 1,027 windows and levels against S57 among
them. Its mutant group catches 29 of 30 mutants and 19 of 20 control
mutants, and leaves survivor 94 as before and survivor 3, bit 5 of the
solver divider's trial subtraction stuck at 1, which the bench does not
catch. The solver testbench fails on that mutant's patch
(``tests/cases/mutant3``, a Q value one LSB off the model's in case 12),
and ``make check-survivors`` now runs it. The figures are compared with those
of the previous RTL's runs in the following table.

========================================  ======================  ======================
Figure                                    S53, S55 (P25, T22c)    S57, S60 (P25, T23g)
========================================  ======================  ======================
partition verdict                         SIGNOFF PASS            SIGNOFF PASS
top verdict                               SIGNOFF PASS            SIGNOFF PASS
bench, nulling tones over the limit       0 of 144                0 of 168
partition setup, hold (FF)                0 ps (latches), +3.0    0 ps (latches), +3.0
top setup at flip-flops, hold (FF)        +6.3 ps, +10.5 ps       +5.1 ps, +8.6 ps
top worst slew                            259.3 ps                288.2 ps
top port skew at SS, clock slew at TT     30.1 ps, 46.1 ps        21.4 ps, 35.6 ps
top IR drop, VDD and VSS                  1.57%, 1.65%            1.57%, 1.65%
top cells, synthesis report               75,962                  90,618
========================================  ======================  ======================

The top's setup at flip-flops is read from the slow corner's timing of mode
``func``, whose first end is a partition input timed by the partition's
view (``u_part3/cfg_age_min[14]``); the check's own worst is 0 ps. Nothing
was left unchecked by these runs but what the sign-off command leaves out by
its notes (the drc draw of 1,027 of 5,135 windows, typical-only memory
views, one RC corner).
