.. ----------------------------------------------------------------------------
.. top-t08-route.rst  Top T08 newer RTL, hold-buffer area over limit
.. ----------------------------------------------------------------------------

##################################################
T08 top on newer RTL, hold-buffer area
##################################################

==========
1. Run
==========

T08 routed the top from the RTL of the working tree at about 06:10
(uncommitted edits to ``seaway.sv``, ``seaway_solver_mac.sv`` and the
partition), with the flow of T07 on the partition's Liberty views. It ended
at 06:22, and the project's layout check then ran on its final DEF. T09 began
the layout of commit 6fc9c80 at 06:32 and was stopped in its route stage at
06:38, so that the whole sign-off run S10 would stop reading files that
changed under it.

=============
2. Reports
=============

The skid input misses of T07 are gone. The placed top met (0.0 ps), and the
final top, extracted, reads -7.5 ps and TNS -14.6 ps at SS with hold at
+27.5 ps. The layout check fails on one item:

.. code-block:: text

   check-top-final: 9 of 10 pass
   hold buffers 9.26% to 9.71% of cell area (limit 7%), 24,349 cells named hold*

==============
3. Diagnosis
==============

The hold repair after global routing padded about 10,000 buffers along the
collector's scan chains for three ends that were within 0.05 ps of the
limit. The repair on extracted wires in the route stage, with a hold margin
of 8 ps, added another 4,600 to 8,900. The hold-buffer share after the tree
is about 4%, so nearly all of the excess comes from the route stage.

=========
4. Fix
=========

``flow/seaway/route.tcl`` now repairs hold at global routing without a
margin and caps that repair at 1% of the cells, where it stops at 889
buffers. A route from the current tree stage in a scratch folder then gave
18,153 hold cells, 1,122 um2 and 7.14% of the cell area, still above the
limit. The rest comes from the 8 ps hold margin of the routed repair. The
layout hook of that repair now keeps 3 ps at the top and 8 ps in the
partition, and no top route has been made with it yet. S09 read hold at
+1.0 ps with the margin at 8 ps.

A trial that weighted area against slack at the tree and the route was
rejected: it read -92.3 ps and TNS -0.90 ns against -46.6 ps and -0.18 ns.

======================
5. Before and after
======================

The following table compares T07, T08 and the scratch route with the capped
hold repair. The scratch route kept no setup figure.

=======================  ======================  ======================  ==================
Figure                   T07                     T08                     scratch route
=======================  ======================  ======================  ==================
RTL                      edits of 73859d6        edits of 06:10          edits of 06:10
setup WNS / TNS, SS      -46.6 ps / -176.3 ps    -7.5 ps / -14.6 ps      not measured
hold WNS                 +9.3 ps                 +27.5 ps                +9.5 ps
hold cells of cell area  9.7%                    9.3%                    7.14%
DRC markers              0                       not kept                0
=======================  ======================  ======================  ==================

T09 reached the clock tree with commit 6fc9c80. Its stage reports read
-72.1 ps and TNS -150.6 ps at placement and -135.8 ps and TNS -4.85 ns after
the tree, with 545.6 um2 of hold buffers after the tree (3.67% of 14,886 um2
of cells).

=================
6. Not checked
=================

The sign-off command has not run on T08 or T09, and T08's route log was
overwritten. T09 left the top's build folder in a mixed state: its first
three stages are from commit 6fc9c80 and the final files are from T08, so
the top needs to be rebuilt through its finish stage before the next
sign-off. Every figure rests on the partition's Liberty views and is an
estimate.
