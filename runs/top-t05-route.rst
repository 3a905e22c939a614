.. ----------------------------------------------------------------------------
.. top-t05-route.rst  Top T05 first clean route, shift hold
.. ----------------------------------------------------------------------------

##############################################
T05 top routed on early views, shift hold
##############################################

==========
1. Run
==========

T05 is the first routed and extracted top (commit 28c338d), with the fixes
of T04, on the early views of the partition's clock tree stage. The route
ended at 03:59 and the final timing at 04:05. Placement was repaired in place
mode, without the repair setting that works on every reachable end.

=============
2. Reports
=============

The following table gives the timing of the top, extracted, with propagated
clocks. Modes ``capture`` and ``bist`` read as ``func``.

===========  ==================  ==========  ==================  ==========
Mode         setup WNS, SS       TNS, SS     hold WNS, SS        FF
===========  ==================  ==========  ==================  ==========
func         -59.1 ps            -0.71 ns    +5.9 ps             setup +154.6 ps, hold +3.3 ps
shift        not measured        not kept    -599 ps (first)     not measured
===========  ==================  ==========  ==================  ==========

The worst setup ends at SS:

.. code-block:: text

   hub and collector ICG enables   -59 / -41 ps   gates clocked about 225 ps before the registers
   solver sum3                     -35 ps
   hub skid                        -17 ps
   u_part3/cfg_*                   -13 ps

After placement, the ``tone_in`` inputs met by 57.5 ps, ``tone_in_ready`` by
6.5 ps and ``tone_in`` hold by 21.5 ps, which met finding DR-11 of the
Seaway-SIC design review at placement.

==============
3. Diagnosis
==============

Shift mode times the paths between the core clock and ``pclk`` or ``tck``.
The ``pclk`` and ``tck`` trees reached their flops at about 240 ps, against
880 ps for the core clock, so the paths between the domains missed hold by up
to 599 ps.

=========
4. Fix
=========

The roots of ``pclk`` and ``tck`` are delayed to the core's latency, with 29
and 28 delay buffers. That left -96 ps on 40 ends from ``clk`` to ``pclk``
(``apb_prdata``), which were given a hold repair in shift mode at the tree
stage. T06 still read -102 ps on the same D pins, and the shift-mode SDC then
false-paths the handshake data into D pins across clocks: in shift the scan
multiplexer selects the SI pin, and the SI pins and the lockup latches' D
pins stay timed.

======================
5. Before and after
======================

The following table compares the shift-mode hold of T05 with T06.

============================  ==================  ==================
Figure (shift)                T05                 T06
============================  ==================  ==================
hold WNS at SS, first         -599 ps             \-
after the pclk and tck delay  -96 ps, 40 ends     -102 ps
after the SDC change          \-                  +11.9 ps
hold WNS at FF                not measured        +4.7 ps
============================  ==================  ==================

=================
6. Not checked
=================

The figures rest on the early abstract of the partition's tree stage and are
estimates. The ICG enables and the solver were left for the following runs.
