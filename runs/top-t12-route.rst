.. ----------------------------------------------------------------------------
.. top-t12-route.rst  Top T12, port paths off the clock gate and count
.. ----------------------------------------------------------------------------

##################################################
T12 top with the port paths restructured
##################################################

==========
1. Run
==========

T11 rebuilt layout T10 on a new machine from commit 2541439 (RTL 323f85b,
flow 7de1466) at 8 threads, and its stage reports equal T10's to the tenth
of a picosecond. T12 is the same flow on the RTL of commit 96a6762, built in
a build folder of its own from 17:00 to 17:30 with the partition of P21
(equal to P20), and then timed in every mode and corner, flat across the
hierarchy, and checked by the project's layout, scan, reset and skew scripts.

=============
2. Reports
=============

T11 missed setup at SS in ``func``, ``capture`` and ``bist`` on port paths.
The sign-off command's slack check on T11 (``--only slack,clocks,electrical``,
stopped after ``func``) read the same ends:

.. code-block:: text

   slack max setup  -0.056868  u_collector.u_output_gate.u_icg/ENA   tone_out_ready
   slack max setup  -0.036734  u_hub.skid_count[1]$_DFF_P_/D         tone_in_valid
   slack max setup  -0.008719  u_collector.filled[10]$_DFFE_PP_/D    tone_out_ready
   25 ends below zero in func at SS

The flow's path report of T11 shows the two causes:

.. code-block:: text

   tone_out_ready -> u_collector.u_output_gate.u_icg/ENA
     input external delay 333.0, five buffers over 200 um, OA21, buffer
     clock at the gate 592.6 ps (early) against 740 ps at the registers
     library setup time -67.0                         slack -58.3
   tone_in_valid -> u_hub.skid_count[1]
     OA211 59.0, INV 27.2, AO33 55.7, XNOR2 25.0, AND2 24.4
                                                      slack -41.6

==============
3. Diagnosis
==============

The port budgets count from the mean clock arrival at the registers, about
856 ps at SS, with 5% derates early and late and no common-path credit
between the port's reference register and the capturing one. A capturing
register therefore loses about 85 ps to the derates alone. The collector's
output clock gate drives a subtree of about 180 ps below it, so its own clock
is that much earlier than the registers', and its setup time is 67 ps, twice
a flop's. ``tone_out_ready`` reached the gate's enable through ``load``.

In the hub, synthesis had folded the offered beat into the skid count's
increment, so that ``push`` passed an inverter, an AO33 and an XOR before the
count. The count's two outcomes were meant to be prepared from registers,
with ``push`` as the last select.

=========
4. Fix
=========

Commit 96a6762 changes two units and nothing in the flow:

- the collector's output gate opens for every complete beat
  (``current_valid & beat_complete``), and a mux on ``output_free`` holds the
  output register while ``tone_out_ready`` is low,
- the hub keeps the skid's occupancy as two level flags, each the choice
  between two values prepared from registers.

The bench passes 17 of 17 runs with the same figures (92.1 Mtps, latency 89
cycles, peak 113.5 Mtps), and the top's synthesized netlist is proved equal
to this RTL.

======================
5. Before and after
======================

The following table compares T11 with T12. Both read the flow's own reports,
with the partition's Liberty views, except the flat row, which links both
routed netlists with each partition's SPEF.

==================================  ====================  ====================
Figure                              T11                   T12
==================================  ====================  ====================
RTL                                 323f85b               96a6762
placed setup WNS, SS                -5.3 ps               0.0 ps
tree setup WNS, SS                  -111.7 ps             -53.7 ps
global route setup WNS / TNS, SS    -235.3 ps / -35.3 ns  -126.6 ps / -13.1 ns
final setup WNS, SS, every mode     -58.3 ps              0.0 ps
final worst setup end, func, SS     -58.3 ps              +10.8 ps
final hold WNS, SS / FF             +34.9 ps / +12.3 ps   +20.4 ps / +8.6 ps
flat setup WNS / TNS, SS, func      not run               -1.4 ps / -8.4 ps
flat hold WNS, FF                   not run               +10.6 ps
flat register clock spread          not run               66.7 ps (limit 120)
hold-buffer area of cell area       6.41%                 5.84%
layout checks                       10 of 10 pass         10 of 10 pass
design area, with partitions        230,298 um2, 45%      229,966 um2, 45%
==================================  ====================  ====================

The scan shift simulation pushes a pattern through all 32 chains of T12's
netlists (24 in the partitions, 8 at the top) and reads it at ``scan_out``,
and the four-state reset simulation passes 23 of 23 checks on the RTL and on
the synthesized netlists.

=============
6. Open
=============

Flat timing at SS misses by 1.4 ps in ``func``, ``bist`` and ``capture``,
on ``u_collector.beat_select`` from ``tone_out_ready``, where the views
read +10.9 ps. The flat run counts each partition's own tree and the top's
clock at the partitions' pins, which the views replace by a fixed insertion.
No routed ECO stage has been run for it.
