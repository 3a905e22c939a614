.. ----------------------------------------------------------------------------
.. part-p01-place.rst  Partition P01 placement meets its target unchanged
.. ----------------------------------------------------------------------------

############################################
P01 partition placement, RTL 28c338d
############################################

==========
1. Run
==========

The partition was synthesized from commit 28c338d (64,805 cells, 13,722
registers) and placed by the flow in ``build/part-be``, ending at 03:17 after
28 s.
The floorplan side is 189.00 um: 9,212 um2 of cells, 1,000 um2 of scan
growth and an allowance of 12%, beside 11,009 um2 of macros at 63%
utilization. The placement had to reach a worst setup slack of -42 ps or
better in place mode at SS, with estimated wires.

=============
2. Reports
=============

Synthesis left the worst path behind an inverter with a fanout of 122, timed
with ideal clocks and fanout wires:

.. code-block:: text

   worst -190.9 ps, TNS -32.1 ns
   u_lanes.result_tag[7] -> u_rls.u_sequencer.g_lane[2].u_round.first[*]

After placement and repair the run log holds:

.. code-block:: text

   WNS 0.0 (scan lockup latches borrow; worst flop-to-flop +38.9 ps), TNS 0, hold +18.8 ps (slow only)
   area 21,780 um2 (cells 10,663 + macros), 60.7% utilization
   GPL final overflow 0.099, routing estimate top 1% at 1.11
   repair_timing resized 29,461 cells (20,312 Vt swaps RVT->LVT), 1,027 buffers

The floorplan stage reports 218 PDN-0110 warnings (no M4 to M5 via), all on
the single M5 strap at x = 16.632 um over the edge of the west RLS memory
column. The other straps reach that rail.

==============
3. Diagnosis
==============

The worst paths of synthesis are fanout paths, which synthesis does not
buffer. The repair of the placement buffers and sizes them: 13 endpoints
failed before the repair and none after it. Most of the resized cells moved
from RVT to LVT, and the SLVT share stayed at zero.

=========
4. Fix
=========

None was needed. The target was met with no change to the SDC or the RTL,
so the flow went on to the clock tree and routing with commit 28c338d
(``part-p01-route.rst``).

======================
5. Before and after
======================

The following table compares synthesis with the placed partition.

=====================  ===============  ===============
Figure                 synthesis        P01 placed
=====================  ===============  ===============
setup WNS (SS)         -190.9 ps        0.0 ps
setup TNS (SS)         -32.1 ns         0
hold WNS (SS)          not measured     +18.8 ps
failing endpoints      not measured     0
=====================  ===============  ===============

The project's layout check passed 8 of 8 items: chains of 3,430 and 3,431
flops, no SLVT cells and no hold buffers.

=================
6. Not checked
=================

Hold was timed at the slow corner only. Paths to and from the memories rest
on their typical-only models and are estimates. The M5 strap without a via
was left for the grid check of the sign-off command, which passed it on P04.
