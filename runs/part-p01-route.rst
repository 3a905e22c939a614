.. ----------------------------------------------------------------------------
.. part-p01-route.rst  Partition P01 route, 107 markers and macro gap
.. ----------------------------------------------------------------------------

############################################
P01 partition route, 107 DRC markers
############################################

==========
1. Run
==========

The placed partition of P01 (commit 28c338d) went through the clock tree
(03:23, 1 min 37 s), routing (03:25, 2 min 12 s) and the finish stage, which
failed at 03:33 in extraction.

The clock tree has 728 buffers, six levels and a latency of 328 to 340 ps.
Registers arrive within 7.9 ps of each other at SS, and the memories lead
them by 37.0 to 65.8 ps. After the tree's repair the worst setup slack is
-0.0 ps (port path ``cfg_lambda[5]``) and hold is +3.9 ps at both corners,
with 67 um2 of hold buffers (0.62%).

=============
2. Reports
=============

The global route has no overflow on any layer (usage 26.5%), and its
tightest area is at 122% near (77.5, 92.3) um. Timing after global routing,
before the repair, is WNS -74.8 ps, TNS -11.98 ns and hold -8.5 ps. Detailed
routing left 107 markers in four groups:

.. code-block:: text

   middle memory columns abutting at x = 94.5 um    corner and metal spacing M1-M4    26
   south-edge pins on the M5 straps                 pins placed before the grid       38
   M6 shorts at (77-93, 84-104) um                  beside the probe buffer's pins    25
   M4 spacing where stacked memories abut           rls0/rls1, rls2/rls3, coef0/coef1

Extraction then stopped with RCX-0577 on 60 faults, the shorts among them,
and kept no parasitics, so the finish stage wrote no SPEF, netlist or GDS.

==============
3. Diagnosis
==============

The memories of a column were placed edge to edge, and the middle columns
met at x = 94.5 um, so shapes of neighbouring macros fell within one spacing
of each other on M1 to M4. The pins were placed before the power grid was
built, and 38 of them landed on the M5 straps. The router also has a
clean-up pass after detailed routing, which the route stage did not yet run.

=========
4. Fix
=========

The following changes were made before P03:

* a gap of 1.08 um between memories in both directions
  (``flow/seaway_part/macros.tcl``),
* pins placed after ``pdngen``, clear of the straps
  (``flow/seaway_part/floorplan.tcl``),
* the router's clean-up pass after ``detailed_route``, in the hook of the
  route stage (``tools/hooks/4_route.routed.tcl``).

======================
5. Before and after
======================

The following table compares P01 with P03, the first run with the fix.

==================================  ========================  ========================
Figure                              P01                       P03
==================================  ========================  ========================
global-route overflow               0                         not measured
DRC markers after detailed route    107                       0
setup WNS / TNS after GR            -74.8 ps / -11.98 ns      -76.7 ps / -2.73 ns
setup after the GR repair           not measured              -29.2 ps / -1.63 ns
hold after GR                       -8.5 ps (before repair)   +2.5 ps (after repair)
extraction                          stopped, RCX-0577         done
==================================  ========================  ========================

P03 had no marker before the clean-up pass either, so the gap and the pin
order removed all of them. Its finish stage wrote DEF, netlist, SPEF and GDS
in 49 s.

=================
6. Not checked
=================

P01 was never extracted, so it has no routed timing. The two memories rls0
and rls2 were tapped from the clock root net 200 um away, which was left for
the memory tap of P12 (``part-p12-memory-tap.rst``).
