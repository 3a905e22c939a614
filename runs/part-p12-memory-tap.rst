.. ----------------------------------------------------------------------------
.. part-p12-memory-tap.rst  Partition P12 memory tap trimmed by buffer sizes
.. ----------------------------------------------------------------------------

##############################################
P12 partition, memory tap trimmed to 50 ps
##############################################

==========
1. Run
==========

The memories of the partition are clocked about 50 ps ahead of their
registers from an early tap of the clock tree, which gives every memory input
its hold time without hold buffers and the read path the same 50 ps (finding
DR-9 of the Seaway-SIC design review). P11 (05:36 to 05:41) rebuilt the main
partition with the flow of P10 and gave the same figures. P12 (05:43 to 05:48) changed
only the clock tree stage and was built in the second folder, from the same
RTL.

=============
2. Reports
=============

In P11 the leads of the nine memories spread from 27.9 to 65.5 ps at the tap
step and from 31.8 to 70.5 ps after the tree's repair, and the routed layout
missed hold at FF on the slot counters:

.. code-block:: text

   P11  placed WNS -6.3, cts -1.6/hold +5.6, final slow WNS 0.0 hold +9.0,
        fast hold -2.9 TNS -36; check-part 8/8 (chains 3443/3444, SLVT 0%, hold buffers 0.77% at cts)

The equivalence checks of P11 passed: synthesis against the RTL, placement
against synthesis and the routed netlist against synthesis.

The tree report of the same flow, rebuilt from 73859d6 in P13, shows the
leads after the trim:

.. code-block:: text

   registers           13774
   arrival mean        317.0 ps
   arrival spread       19.5 ps  (311.3 to 330.8)
   lead u_coef0.u_ram                      50.4 ps
   lead u_rls.u_memory.u_rls0.u_ram        54.3 ps
   lead u_rls.u_memory.u_rls3.u_ram        56.8 ps
   lead u_tbuf.u_ram                       56.4 ps
   hold buffers         73.9 um2  0.68% of 10823 um2

==============
3. Diagnosis
==============

Up to P11 the tap buffer and the memory buffers were not sized for the
lead, so each memory's lead followed the arrival of its tap net and the
length of its wire. The spread of 27.9 to 65.5 ps takes hold margin from the
memories with short leads and adds skew to the read paths of those with long
ones. The counters of the ingress, whose window between hold at FF and setup
at SS is about 10 ps (``part-p05-port-hold.rst``), failed hold at FF by
2.9 ps in P11.

=========
4. Fix
=========

``flow/seaway_part/cts.tcl`` now sizes two buffers once the tap net is
chosen: the tap buffer (BUFx2 to BUFx6f) and the memory's own buffer (BUFx6f
to BUFx16f), each for the lead nearest 50 ps.

======================
5. Before and after
======================

The following table compares P11 with P12. Leads are those of the nine
memories at SS.

===================================  ===================  ===================
Figure                               P11                  P12
===================================  ===================  ===================
memory lead at the tap step          27.9 to 65.5 ps      49.3 to 52.0 ps
memory lead after the tree's repair  31.8 to 70.5 ps      50.4 to 56.8 ps
memory lead, routed (SS)             not measured         47.4 to 71.4 ps
setup WNS at SS, extracted           0.0 ps               0.0 ps (flop +5 ps)
hold WNS at SS, extracted            +9.0 ps              +8.1 ps
hold WNS / TNS at FF, extracted      -2.9 ps / -36 ps     +2.1 ps / 0
===================================  ===================  ===================

The routed leads of rls0 and rls2 reach 71.4 ps, because both are tapped
215 um from the root and gain 15 ps in routing. With the trimmed tap the slot
counters meet hold at FF by 2.1 ps, and they stay the narrowest window of the
partition. P13 rebuilt the main partition from
73859d6 with this flow and read the same extracted figures (+2.1 ps at FF,
+8.1 ps at SS).

=================
6. Not checked
=================

P12 had no sign-off run. Every lead and every path through a memory rests
on the typical-only SRAM models, so the leads and the memory timing are
estimates. The routed lead of rls0 and rls2 was not trimmed further.
