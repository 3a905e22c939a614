.. ----------------------------------------------------------------------------
.. top-t04-route.rst  Top T04 first route, 8,345 markers, LEF clip
.. ----------------------------------------------------------------------------

##############################################
T04 top first route, 8,345 DRC markers
##############################################

==========
1. Run
==========

T04 routed the top of T03 (commit 28c338d) on the early views of the
partition's clock tree stage, between 03:40 and 03:54.

=============
2. Reports
=============

Detailed routing left 8,345 markers after 13 rounds, all at the partition
pin edges and at the west-edge pins of the top:

.. code-block:: text

   south row, y = 189 um           partition pin edge
   W0 bottom edge, W0/W1 channel   partition pin edges
   west edge of the die            top-level pins
   kinds: M6 end-of-line keep-out and shorts, V6 cut spacing,
          M5 shorts with inst:u_partN

==============
3. Diagnosis
==============

There were two causes. First, ``write_abstract_lef -bloat_occupied_layers``
closes each layer over the bounding box of all its shapes, and that box
overhangs the partition's outline by 23 nm. Every top wire that meets an M5
pin from outside then overlaps the obstruction, and the router counts a
short against the block. Second, the top's edge pins on M6 shorted with the
grid's M6 straps at x = 0. The pins in the notch also sat on its edge, which
the router takes for an obstruction (DRT-9950).

=========
4. Fix
=========

The following changes were made:

* ``flow/seaway/clip_lef.tcl`` cuts the obstructions of the partition's LEF
  back to its outline. The top reads the cut copy of the early views and of
  the partition's final LEF (ten obstructions cut on the 189 x 189 um
  outline).
* The edge pins of the top are on M4 only.
* The notch pins are pulled 72 nm inside the notch, and those on M5 skip the
  grid's M5 straps.

======================
5. Before and after
======================

The following table compares T04 with T05, the next route with the fixes.

=====================  ==========================  ==========================
Figure                 T04                         T05
=====================  ==========================  ==========================
DRC markers            8,345 after 13 rounds       0
route time             not measured                2 to 3 min
setup WNS / TNS        not measured                -59.1 ps / -0.71 ns (ext.)
=====================  ==========================  ==========================

=================
6. Not checked
=================

T04 was not extracted, so it has no routed timing. The partition's view
step now cuts its own hand-off LEF back to the outline as well
(``flow/seaway_part/views.tcl``), and no top route has been made on that LEF
yet. The partition GDS reaches 40 nm outside its outline, which the cut LEF
does not cover (``top-t06-route.rst``).
