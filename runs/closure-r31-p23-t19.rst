.. ----------------------------------------------------------------------------
.. closure-r31-p23-t19.rst  Layouts and sign-off of the R3-1 RTL
.. ----------------------------------------------------------------------------

###########################################
R3-1 RTL: partition P23 and top T19
###########################################

=========
1. Runs
=========

The RTL of commit e48bce4 ends an RLS pause once no beat waits and the
engine's step has issued its last beat (review case R3-1). Both levels were
laid out again from it on 2026-12-24, at 8 threads, in the build folder of
the ``r3-1`` worktree, with the flow of release 1.0. The partition's ports
are unchanged, so the top's synthesis and floorplan are those of T18, but
its repair named its cells anew and T18's routed ECO list no longer
applied. The runs are listed in the following table.

============  ==============  ================================================================
Run           Time            Content
============  ==============  ================================================================
P23           09:17 to 09:23  partition from synthesis to GDS and views, RTL e48bce4
T19           09:24 to 10:24  top on P23's views; routed ECO list derived again (section 3)
F08           09:41 to 09:44  flat timing of T19 with an empty ECO list
F09           10:25 to 10:28  flat timing of T19 with the new list (commit fc5ad7e)
H03           10:36 to 10:40  scan flushes, reset netlist check, skew, hand-off views and
                              routed-netlist simulations on P23 and T19
S43           09:30 to 10:43  whole run of the partition with ``--record``
S44           10:44 to 12:36  whole run of the top with ``--record``, after S43
T19a          14:34 to 14:36  T19 with one more line in the routed ECO list (section 5)
F10           14:37 to 14:43  flat timing, layout checks and equivalence of T19a
S45           14:36 to 14:49  ``--only slack,electrical`` on T19a
S46           15:25 to 17:18  whole run of the top on T19a with ``--record``, after S43
============  ==============  ================================================================

===================
2. Partition P23
===================

The partition was built from the committed flow with no change. The figures
of P22 (release 1.0) and P23 are compared in the following table.

==================================  ====================  ====================
Figure                              P22 (S38)             P23 (S43)
==================================  ====================  ====================
setup at GR, WNS and TNS            -28.1 ps, -363 ps     -37.9 ps, -4,007 ps
setup after repair at GR            -26.0 ps, -62.8 ps    -7.8 ps, -16.2 ps
routed utilization                  62.8%                 63.0%
placed cells                        72,037                72,748
hold cells                          1.18%                 1.17%
router markers                      0                     0
sign-off setup at SS (no latch)     +6.6 ps               +16.2 ps
sign-off hold at FF                 +3.4 ps               +3.0 ps
static IR drop, VDD and VSS         0.33%, 0.43%          0.33%, 0.39%
==================================  ====================  ====================

The equivalence checks of the synthesized netlist against the RTL and of
the routed netlist against the synthesized one pass, and the scan flush
passes on all four chains. S43 ended with SIGNOFF PASS (28 checks, record
written), and its mutant group leaves the same five survivors as S38. The
checks that answer them (section 4.1 of the run table) were run again on
e48bce4: ``tools/sim_monitors.sh`` passes ten bench runs and the ingress
testbench on the RTL, and fails on the patches of survivors 13, 23, 108 and
22 at cycles 2941, 3480, 108 and 16. The proof for survivor 17 holds in
0.19 s, and its probe-stream copy fails.

The pause monitor passes ``workload``, ``peak``, ``latency``, ``rls`` and
``rls_long`` on this RTL. The longest run of held cycles without an engine
request is 5, every partition empties at least 48 cycles before its next
group, and ``workload`` carries 92.10 M tones/s.

============================
3. Routed ECO list of T19
============================

T19's ECO stage stopped on the first line of T18's list
(``eco: no instance hold31795``). With both lists emptied, ``make
eco-hold-list`` found no setup end within 5 ps that carries a hold cell, so
``eco_hold.txt`` stays empty. F08 read six output ports short of setup at SS
by 5.5 to 23.5 ps, through RVT INVx1 and BUFx2 cells and HB1xp67 port
buffers, and ``tone_out_valid`` through seven buffers from the collector's
reset synchronizer. Each change was tried first on the flat netlists in the
timer, and output hold at FF stayed above 40 ps. ``eco.txt`` now upsizes
those paths and the next ones under 10 ps (31 cells, commit fc5ad7e).

==============================  ==========================  ==========================
Figure (flat, both netlists)    F08 (T19, no ECO list)      F09 (T19, commit fc5ad7e)
==============================  ==========================  ==========================
setup at SS, ``func``           -23.5 ps, tone_out_data[119] +5.6 ps (u_hub skid register)
worst output port at SS         -23.5 ps                    over +15 ps
hold at SS                      +24.4 ps                    +25.9 ps
hold at FF                      +11.4 ps                    +11.4 ps
spread across the hierarchy     59.0 ps                     59.3 ps
spread in a partition           30.1 ps                     30.1 ps
==============================  ==========================  ==========================

The layout checks of T19 pass (10 of 10, hold cells 1.30% of cell area,
78,796 cells), and the routed netlist is equivalent to the synthesized one.

===============
4. Sign-off
===============

S44, the top's whole run with ``--record`` on T19, passed 28 checks and
failed slack on a single end:

.. code-block:: text

   FAIL  slack        75 of 78 items passed, 1490 s
           fail setup/func/SS: -0.025096 ns (at least 0), u_solver.cin_data[3]$_DFFE_PP_/QN to u_part5/cin_data[3]; 1 of 49525 endpoints miss

The path runs through ``rebuffer3227``, an HB1xp67 that repair placed on a
9.6 fF net, with 180 ps of slew. The flow's own timing and flat timing did
not show it, because both read the flow's parasitics, and the next partition
input at SS has +13.9 ps on S44's parasitics. Its drc, levels, lvs, ir,
gatesim and mutants passed. The record check wrote S44's figures to
``runs/signoff.csv`` although the run failed.

The worst pin slew of T18 (314.4 ps against 320 ps at ``rebuffer1379/A``,
S40 and S42) was traced in S42's layout. Its net runs 181 um on M7 from a
BUFx10 (``rebuffer9775``) that ``u_part5``'s ``tout_data[13]`` reaches
through a hold cell, down the 12 um channel east of ``u_part4`` and
``u_part5``, to a single HB1xp67 at the corner, with no repeater on the
way. Whether a repeater can stand in that channel was not checked, and
none was added, since T19's worst slew is 312.2 ps at ``rebuffer4052/A`` (S44)
on another net, within the limit.

=========================
5. Fix and what is open
=========================

``eco.txt`` makes ``rebuffer3227`` a BUFx4f (commit 55ba2c5). On S44's
parasitics this gives the path +52.7 ps at SS and +141.3 ps of hold at FF,
and leaves the other partition inputs as they were (setup +13.9 ps, hold
+30.2 ps at FF). T19a is T19 with that line, and its ECO reroutes the
cell's nets with no router marker. On T19a the layout checks pass 10 of
10, the routed netlist is equivalent to the synthesized one, and flat
timing F10 reads setup +4.0 ps at SS (``u_hub`` skid register), hold
+24.6 ps at SS and +11.4 ps at FF, and 58.9 ps of spread across the
hierarchy. S45, slack and electrical alone on T19a, passes both:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 751 s
   PASS  slack        78 of 78 items passed, 755 s

Its worst setup end other than a lockup latch is +5.5 ps at SS, hold is
+12.4 ps at FF, and the worst slew is 312.2 ps at ``rebuffer4052/A``. S45
is a partial run, and the whole run of section 6 followed it. The pictures
of P23 and T19a are ``doc/images/seaway_part_final_p23.png`` and
``doc/images/seaway_final_t19a.png``.

================================
6. Whole run of T19a
================================

S46, the top's whole run with ``--record`` on T19a (commit 7c51fae), ended
with SIGNOFF PASS. It ran at 8 jobs on the build folder of S43, whose
partition report the levels check read. No input of the partition changed
between S43's commit (9d6bdfd) and 7c51fae: the commits between them change
the top's ECO lists, the records and the DR-2 proofs only.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 6766 s
           note: the deck ran on 1027 of the die's 5135 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS seaway: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the top's two runs on the R3-1 RTL are compared in the
following table.

=====================================  ==========================  ==========================
Figure                                 S44 (T19)                   S46 (T19a)
=====================================  ==========================  ==========================
verdict                                SIGNOFF FAIL (slack)        SIGNOFF PASS
setup at SS, worst end but latches     -25.1 ps, ``u_part5``       +5.5 ps, ``tone_in_data[76]``
                                       ``cin_data[3]``
hold at FF                             +11.2 ps                    +12.4 ps
worst pin slew                         312.2 ps                    312.2 ps
static IR drop, VDD and VSS            1.57%, 1.65%                1.57%, 1.65%
cell area                              14,452 um2                  14,452 um2
=====================================  ==========================  ==========================

The worst hold end at FF is the APB write-data register
``u_apb.request_data[17]`` from ``apb_pwdata[17]``. The excerpt of S45
first gave its hold as +12.9 ps, the second end, and has been corrected to
+12.4 ps. The mutant group keeps the control survivor 94 that S42 listed,
and drc, as in every run of the top, read 1,027 of the 5,135 windows of one
draw.
