.. ----------------------------------------------------------------------------
.. part-p16-signoff.rst  Partition P16 and P17 of 6fc9c80, sign-off
.. ----------------------------------------------------------------------------

##################################################
P16 and P17 partition of 6fc9c80, sign-off
##################################################

==========
1. Runs
==========

Commit 6fc9c80 makes the ingress count its slots and words from the
registered ``word_valid`` and ``word_first``, the RTL change that the
counters' miss of S07 called for (``part-p13-port-margin.rst``). Synthesis
gives 65,165 cells and 13,779 registers. P16 laid it out with the flow of P15
in the second build folder (06:43 to 06:47). The partition's view step now
cuts the LEF obstructions back to the outline, and the routed repair keeps a
hold margin of 8 ps in the partition. The sign-off command then ran its
slack and electrical groups on P16 (S12, ended 07:07).

P17 built the same RTL with the same flow in a build folder of its own, so
that no other run would replace its files during the whole sign-off run S11,
which started at 06:47:

.. code-block:: text

   make finish-part views-part BUILD=build/lead THREADS=4
   signoff run signoff/seaway_part.toml --out build/signoff-lead/part-full -j 4 -D build=build/lead

The stage reports of P17 match those of P16 figure for figure.

=============
2. Reports
=============

The flow reads the stages of P16 as follows. Its setup figures include the
8 ps setup margin that the place-mode SDC keeps at the ports.

===============================  ======================  ============
Stage                            setup WNS / TNS         hold WNS
===============================  ======================  ============
placement (est.)                 -3.1 ps / -3.1 ps       +18.7 ps
clock tree                       -20.1 ps / -71.9 ps     +7.4 ps
global route, before repair      -64.4 ps / -2,016 ps    +1.6 ps
global route, after repair       -16.2 ps / -47.7 ps     +5.1 ps
final, SS (ext.)                 -2.8 ps / -22.3 ps      +20.2 ps
final, FF (ext.)                 0.0 ps / 0              +8.2 ps
===============================  ======================  ============

The routed repair left -6.1 ps, and the final setup misses are the ``cfg_*``
ports into the settings registers, within the 8 ps margin. The global route
has no overflow (usage 25.3%), and detailed routing and the router's
clean-up pass leave no marker. The project's layout check passes 8 of 8 items
on the final DEF: utilization 61.4%, hold buffers 118 um2 (1.07% of the
cells), no SLVT cells, chains of 3,444 and 3,445 flops. The skew after the
tree is 13.6 ps, the routed register spread 28.8 ps at SS, and the routed
memory leads 46.3 to 72.9 ps at SS. The routed netlist is equivalent to the
synthesized one with ``scan_en`` at 0.

S12 passes both groups:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 500 s
   PASS  slack        72 of 72 items passed, 502 s
         note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates:
               the timing views are typical only
   figures: period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.007309

The groups of S11 that have ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 189 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
                 and no device was extracted
   PASS  crossings    6 of 6 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 1440 s
   PASS  electrical   25 of 25 items passed, 1440 s
   PASS  slack        72 of 72 items passed, 1444 s
   PASS  corners      17 of 17 items passed, 1444 s
   PASS  macros       15 of 15 items passed, 1478 s
   PASS  rtl          7 of 7 items passed, 1496 s
           note: not a full proof: 771 of 42954 compare points rest on 20000 random cycles
   PASS  bench        15 of 15 items passed, 1516 s
   PASS  coverage     3 of 3 items passed, 1531 s
   PASS  power        3 of 3 items passed, 1564 s
           note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_128x64 is only what Liberty
                 and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir           0 of 2 items passed, 1992 s
           fail drop/VDD: 0.663 % (at most 0.5), 4.64 mV at memory_clock10005 (58.266, 141.21)
           fail drop/VSS: 0.531 % (at most 0.5), 3.72 mV at memory_clock10005 (58.266, 141.48)
           note: static, with ideal supplies: VDD over its 105 pin shapes on M6; VSS over its 105 pin shapes on M6
   PASS  routing      6 of 6 items passed, 2120 s
   PASS  exceptions   3 of 3 items passed, 3203 s
   PASS  clocks       20 of 20 items passed, 3205 s
   PASS  constrained  33 of 33 items passed, 3205 s
   PASS  sdc          38 of 38 items passed, 3205 s

==============
3. Diagnosis
==============

With the counters fed from registers, ``tin_valid`` and ``tin_first`` reach
only ``word_valid`` and ``word_first``, and the port paths that had no room
between hold at FF and setup at SS are gone. The flow's remaining -2.8 ps
lies inside its own 8 ps margin, and the sign-off command, which has no such
margin, reads setup met.

=========
4. Fix
=========

No further change was needed for the partition's timing. The IR drop is
over the partition's share of 0.5% on both supplies, at a buffer of the
early memory clock (``memory_clock10005``, near x = 58 um, y = 141 um). The
cause had not been diagnosed when this record was written, and no fix has
been run.

======================
5. Before and after
======================

The following table compares the sign-off readings of P15 (RTL 73859d6) with
P16 and P17 (RTL 6fc9c80).

===========================  ======================  ======================  ======================
Figure                       S07 on P15              S12 on P16              S11 on P17
===========================  ======================  ======================  ======================
setup WNS at SS              -4.0 ps, 2 ends         0, no end fails         0, no end fails
hold WNS                     +9.8 ps                 +7.3 ps                 not yet reported
electrical                   PASS                    PASS                    PASS
IR drop VDD / VSS            not run                 not run                 0.663% / 0.531%, FAIL
flow's FF hold (ext.)        +3.2 ps                 +8.2 ps                 not run
===========================  ======================  ======================  ======================

=================
6. Not checked
=================

S11 had not ended when this record was written, and its remaining groups
(DRC, gate simulation, mutants, levels, goals, faults and record) are not
reported here. The IR group fails, so the
partition is not signed off. Paths through the memories and the memory
leads rest on the typical-only SRAM models and are estimates, and the power
of the memories is only what their models state. The flow's extracted
timing step was not run in P17. Commit 323f85b (07:14) changes the
scheduler inside the partition after 6fc9c80, and no partition layout of it
had been made when this record was written.
