.. ----------------------------------------------------------------------------
.. top-t06-flat.rst  Flat timing F01 of T06, TDO chain order
.. ----------------------------------------------------------------------------

##############################################
F01 flat timing of T06, TDO chain order
##############################################

==========
1. Run
==========

F01 timed the routed top T06 flat across the hierarchy with
``flow/seaway/flat_timing.tcl`` (``make flat-timing-top``, 26 s a run, ended
05:02). It reads both netlists, the top's SPEF, and the SPEF of the routed
partition P04 under each of ``u_part0`` to ``u_part5``, 532,840 cells in all.
Unlike the other top figures, it does not rest on the partition's Liberty
view.

=============
2. Reports
=============

The following table gives the flat figures, extracted.

=============  ===================  ==========  ===================
Mode           setup WNS / TNS, SS  hold, SS    FF
=============  ===================  ==========  ===================
func           -75.6 ps / -1.6 ns   -13.6 ps    setup +135.7 ps, hold +1.7 ps
shift          met                  -104.4 ps   not measured
=============  ===================  ==========  ===================

The shift hold miss is one end, the SI pin of the TAP's data-out flop:

.. code-block:: text

   shift SS hold -104.4 ps on u_tap.tdo_value/SI

The flat skew of the flip-flops, memories apart, is 809 to 857 ps for the
top, 781 to 846 ps for the partitions, and 75.1 ps across the hierarchy at
SS. At FF it is 45.2 ps, against a limit of 120 ps. The memories sit 40 to
85 ps early by the partition's design.

==============
3. Diagnosis
==============

The chain entered the ``tck`` domain at the falling-edge TDO flop, through a
``pclk`` lockup latch, and that latch opens on the capturing edge of the TDO
flop. The hold miss in func is at the ``tone_in`` ports. Their budget counts
from the mean clock arrival, which flat timing takes over the partitions'
flops as well, and that moves the reference of the port budget.

The tree stage of T06 estimated a hierarchy spread of 20.8 ps at SS against
75.1 ps here. The farther partitions come out up to 50 ps early, because the
tree stage prices the trunk's wires above what extraction gives.

=========
4. Fix
=========

The scan stitch of the top orders each clock's flops with the rising-edge
flops first and the falling-edge flop last, so that a chain leaves the
``tck`` domain at the TDO flop and never enters it there. The lockup rule of
``scripts/check_layout.py`` stays met.

======================
5. Before and after
======================

The following table compares F01 with F02, the flat timing of T07 (ended
05:33, same partition SPEF), which has the new chain order.

=================================  ==================  ==================
Figure, flat, extracted            F01 (T06)           F02 (T07)
=================================  ==================  ==================
setup WNS / TNS, func SS           -75.6 ps / -1.6 ns  -30.7 ps / -63.6 ps
hold WNS, func SS                  -13.6 ps            -9.2 ps
hold WNS, shift SS                 -104.4 ps           -9.2 ps
hold WNS, FF                       +1.7 ps             +1.6 ps
hierarchy skew, SS / FF            75.1 / 45.2 ps      74.7 / 36.4 ps
=================================  ==================  ==================

The shift hold of F02 is on the same ``tone_in`` ports as in func. T07 has
eight chains of 2,947 and 2,948 flops (0.03% apart), with three lockup
latches between clocks and one at each ``scan_in``, and no chain ends on the
synchronizer's first stage.

=================
6. Not checked
=================

The memories are timed on their typical-only models, so memory paths and the
memory leads are estimates. Flat timing is a check of the project and not
part of the sign-off command, which times the top on the partition's Liberty
views.
