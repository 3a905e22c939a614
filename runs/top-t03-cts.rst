.. ----------------------------------------------------------------------------
.. top-t03-cts.rst  Top T03 clock tree, views from the partition's tree
.. ----------------------------------------------------------------------------

##################################################
T03 top clock tree, partition views with a tree
##################################################

==========
1. Run
==========

The first clock trees of the top were built on the abstract of the placed
partition, as in T01 and T02 (commit 28c338d). They failed, and T03 built
the tree again on views written from the partition's clock tree stage
(ended about 03:40). Timing after the tree is that of mode ``func`` at SS,
with propagated clocks and estimated wires.

=============
2. Reports
=============

The first tries gave:

.. code-block:: text

   trunk latency                 3.5 ns     (views of the placed partition)
   u_core_reset recovery         -694 ps    (rst_n bound counted from the mean clock arrival)
   hold repair with a 10% buffer cap: stage stopped, RSZ-0060

T03, on the views of the partition's tree:

.. code-block:: text

   partition insertion           336 ps SS, 191 ps FF (view table at 20 ps slew)
   top register tree             605 to 633 ps, mean 612 ps
   trunk at the partition pins   520 to 534 ps after balancing, 63 delay buffers
   hierarchy spread (estimate)   41 ps SS, 52 ps FF
   hold buffers                  723 um2, 4.79% of cell area
   func SS                       WNS -130.9 ps, TNS -15.6 ns, hold +1.7 ps

   collector and hub ICG enables       -140 / -130 ps   (gates clocked early)
   cfg_* to u_part3                    -88 ps
   cin_data to u_part5                 -78 ps
   tin_data to u_part2 / u_part3       -68 / -43 ps
   solver MAC                          -76 ps

==============
3. Diagnosis
==============

A partition placed without a tree shows its clock pin to the top as the load
of every flop's clock pin, several pF, so the top's trunk read 3.5 ns. The
partition's abstract must therefore come from its tree stage, whose views
give the partition's insertion delay at the clock pin instead.

The balance loop of the top inserted buffers ahead of a delay buffer that was
marked dont-touch, and then ratcheted, since every round moved the target to
the latest branch of the round. The hold repair stopped the stage when it
reached its cap of 10% buffers (RSZ-0060). The reset ports counted their
input delay from the mean clock arrival, which put the tree's latency of
about 880 ps on the ``rst_n`` bound.

After T03 the whole clock latency, about 870 ps, is unshared between a top
register and a partition register from the port. The 5% derates therefore
cost about 85 ps on every link path, which the failing links show.

=========
4. Fix
=========

The following changes were made in the top's flow and constraints:

* the partition's views for the top come from its clock tree stage, which is
  now the default of the top's make include,
* the balance loop takes one fixed target (the latest branch), a tolerance of
  12 ps (half a BUFx2), and protects the delay buffers after the loop,
* the trunk is a BUFx16f every 100 um along the spine (eight stops), and
  each partition is fed from the nearest stop,
* the hold repair of the tree stage runs without the buffer cap,
* the reset ports take an input delay of 0 from the clock's edge, so the
  bound counts from the port.

======================
5. Before and after
======================

The following table compares the first tries with T03. All figures are
after the tree, with estimated wires.

===========================  =========================  =========================
Figure                       first tries                T03
===========================  =========================  =========================
partition views              placed partition           partition's tree stage
trunk latency                3.5 ns                     520 to 534 ps
``u_core_reset`` recovery    -694 ps                    not measured
setup WNS / TNS, func SS     not measured               -130.9 ps / -15.6 ns
hold WNS, func SS            not measured               +1.7 ps
hold buffers                 stage stopped              723 um2, 4.79%
===========================  =========================  =========================

=================
6. Not checked
=================

T03 was not routed. The hierarchy spread is an estimate of the tree stage,
and the figures rest on the partition's abstract. The link paths were left
to the routed runs (``top-t06-route.rst``).
