.. ----------------------------------------------------------------------------
.. top-t02-place.rst  Top T02 placement, shared port reset synchronizer
.. ----------------------------------------------------------------------------

################################################
T02 top placement, port reset synchronizer
################################################

==========
1. Run
==========

T02 placed the top again (commit 28c338d, early abstract of the placed
partition) with the SDC fixes of T01. Timing is that of mode ``func`` at SS,
with estimated wires.

=============
2. Reports
=============

Setup misses by 84.6 ps, TNS -305 ps, on 17 ends, and hold is +11.6 ps at SS
and +2.3 ps at FF. Mode ``capture`` reads -35.0 ps, ``shift`` 0.0 ps (lockup
latches borrow) and ``bist`` -84.6 ps. The worst ends:

.. code-block:: text

   tone_in_ready (output)   391.0  475.6  -84.6 (VIOLATED)   startpoint u_port_reset.stage[1]
   tone_out_valid (output)  475.0  491.6  -16.6 (VIOLATED)   startpoint u_port_reset.stage[1]
   u_port_reset.stage[1]/RESETN recovery (rst_n, 833 ps bound)  -63.9 (VIOLATED)

The solver's ``fetched`` register follows at -35 ps.

==============
3. Diagnosis
==============

``u_port_reset`` drives both ``tone_in_ready`` in the hub, at the west edge,
and ``tone_out_valid`` in the collector, at the east edge about 790 um away.
The placer puts the synchronizer between the two ports, so both output paths
and the recovery path from ``rst_n`` carry half the die of wire. The
``tone_in_*`` inputs into the hub's skid meet, so ``tone_in_ready`` is the
only failing ``tone_in`` end (finding DR-11 of the Seaway-SIC design review).

A trial placement with a repair setting that keeps working on every
reachable end read -49.1 ps and TNS -51 ps on two ends (``tone_in_ready``
-49.1 ps, ``fetched`` -2.0 ps). The setting was added to the place, tree
and route stages of the top only, and the partition's flow was left as it
was.

=========
4. Fix
=========

The RTL received a second instance of ``seaway_reset_sync``,
``u_collector_reset``, clocked by ``clk`` from ``rst_n`` and ``test_mode``,
which serves only the collector's ``tone_out_valid``. Each port's
synchronizer then sits next to its port, and both release on the same edge.
The hub keeps ``u_port_reset``. The change was laid out from the working
tree in T07 and committed in 73859d6 ("the collector gets its own reset
synchronizer").

======================
5. Before and after
======================

The following table compares T02 with the routed top T07, which has the
second synchronizer. T07 is extracted and timed on the routed partition's
views.

=====================================  ==================  ====================
Figure (func, SS)                      T02 (est.)          T07 (ext.)
=====================================  ==================  ====================
``tone_in_ready`` output               -84.6 ps            +106.6 ps
recovery ``rst_n`` to port reset       -63.9 ps            +627.7 ps
recovery ``rst_n`` to collector reset  \-                  +192.2 ps
setup WNS / TNS                        -84.6 ps / -305 ps  -46.6 ps / -176.3 ps
=====================================  ==================  ====================

=================
6. Not checked
=================

All figures rest on the partition's abstract and are estimates. T05, routed
before the RTL change, already read ``tone_in_ready`` at +6.5 ps after
placement, so the RTL change was not the only cause of the gain. The
recovery figures also gained from the reset ports' input delay, which T03
changed. ``tone_out_valid`` is not among the failing ends of T07, and its own
slack was not kept in the reports.
