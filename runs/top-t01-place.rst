.. ----------------------------------------------------------------------------
.. top-t01-place.rst  Top T01 first placement, scan_en budget
.. ----------------------------------------------------------------------------

#######################################
T01 top placement, scan_en budget
#######################################

==========
1. Run
==========

T01 is the first placement of the top (commit 28c338d, 61,398 cells and
23,595 registers at synthesis), which ended at 03:22. The six partitions
were placed as macros from an early abstract of a placed partition (LEF and
Liberty views of its placement stage, 189 x 189 um). The die is
792.18 x 650.70 um, with channels of 11.88 um, a spine of 71.3 um and a west
strip of 36.7 um. Timing is that of place mode at SS with estimated wires.

=============
2. Reports
=============

Place mode reads WNS -492 ps and TNS -42.7 ns. The worst ends are:

.. code-block:: text

   u_part*/scan_en        -492 ps   one 1.2 GHz cycle from the port to every flop in place mode
   tone_out_valid         -300 ps
   solver MAC             -243 ps

==============
3. Diagnosis
==============

Place mode timed ``scan_en`` as a functional signal with one cycle to reach
every scan flop of the top and the six partitions. It is a static mode
select in every sign-off mode, where case analysis holds it. The repair
stops early when its worst end is far out of reach, so every other end,
``tone_out_valid`` and the solver among them, stayed open too.

=========
4. Fix
=========

The place-mode SDC of the top (``constraints/seaway.sdc``) false-paths
setup from ``scan_en``, which settles in the tester's idle cycles between
shift and capture. The scan ports are setup-false outside shift. Hold stays
timed on all of them. The sign-off modes hold ``scan_en`` by case analysis,
so the place-mode exception does not reach them.

======================
5. Before and after
======================

The following table compares T01 with T02, the placement with the changed
SDC. Both are place mode or func at SS, with estimated wires on the early
abstract.

===================  ===================  ===================
Figure               T01                  T02
===================  ===================  ===================
setup WNS            -492 ps              -84.6 ps
setup TNS            -42.7 ns             -305 ps
failing ends         not measured         17
hold WNS (SS)        not measured         +11.6 ps
===================  ===================  ===================

=================
6. Not checked
=================

All figures rest on an abstract of the placed partition and are estimates.
The top's synthesized cell count (61,398) was already above the size limit
of 60,000 by 1,398 cells (2.3%), and no change here addressed it.
