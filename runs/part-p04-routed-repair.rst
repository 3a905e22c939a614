.. ----------------------------------------------------------------------------
.. part-p04-routed-repair.rst  Partition P04 repair on extracted wires
.. ----------------------------------------------------------------------------

##############################################
P04 partition, repair on extracted wires
##############################################

==========
1. Run
==========

P04 repeats P03 (commit 28c338d) with one change in the route stage: after
the router's clean-up pass, the hook of the route stage repairs timing on
extracted wires, with a setup margin of 5 ps and a hold margin of 3 ps, and
routes again. The route ran at 03:58 in 2 min 43 s and the finish stage
ended at 04:01. The sign-off command then ran its slack and electrical
groups on the layout (S02, 04:10, 8 min 39 s).

=============
2. Reports
=============

The route stage reads the routed layout before and after the repair:

.. code-block:: text

   routed before the repair: setup -17.5 ps TNS -792 ps, hold -2.1
   round 1 kept: setup 0.0 (lockups; worst flop +6.3 ps)
   34 cells resized, 2 hold buffers; 0 DRC markers

The sign-off command passes both groups:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 515 s
   PASS  slack        72 of 72 items passed, 517 s
         note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates:
               the timing views are typical only
   figures: period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.004026

==============
3. Diagnosis
==============

Up to P03 every repair of the flow ran on estimated wires. The last one,
after global routing, left -29.2 ps, which detailed routing and extraction
turned into -13.3 ps with no repair after them. A small repair on extracted
wires wins that back with 34 resized cells, and the detailed route that
follows it leaves no marker. The remaining fast-corner hold miss of the flow
(``cin_data[13]``, -2.1 ps) reads +4.0 ps in the sign-off command, because
the two time an input port from different reference registers (see
``part-p05-port-hold.rst``). The sign-off figure decides.

=========
4. Fix
=========

The repair on extracted wires stays in the route stage of both levels
(``tools/hooks/4_route.routed.tcl`` and its repair hook). No RTL or SDC
change was needed for this layout.

======================
5. Before and after
======================

The following table compares P03 with P04. Both are extracted and use the
RTL of commit 28c338d.

===========================  ======================  ======================
Figure                       P03                     P04
===========================  ======================  ======================
setup WNS / TNS, SS, flow    -13.3 ps / -516 ps      0.0 ps / 0
hold WNS, SS, flow           +4.3 ps                 +7.3 ps
hold WNS, FF, flow           -2.1 ps                 -2.1 ps
sign-off setup (SS)          -15.4 ps, 65 ends       0, no end fails
sign-off hold                +3.5 ps                 +4.0 ps
sign-off electrical          PASS                    PASS
DRC markers                  0                       0
===========================  ======================  ======================

The project's layout check passed 8 of 8 items on the final DEF:
utilization 61.6%, hold buffers 121 um2 (1.10% of the cells, against 7%)
and no SLVT cells. The skew check after the tree read 9.3 ps against 60 ps.

=================
6. Not checked
=================

Only the slack and electrical groups ran in S02. The layout and constraint
groups followed in S03 and S04 (``part-p04-signoff-groups.rst``). The
function groups, equivalence, RTL, crossings, power, IR, DRC and LVS were not
run on P04. Paths through the memories are estimates, as the sign-off note
says.
