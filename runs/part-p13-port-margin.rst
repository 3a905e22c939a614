.. ----------------------------------------------------------------------------
.. part-p13-port-margin.rst  Partition P13 to P15, port margins and sign-off
.. ----------------------------------------------------------------------------

##################################################
P13 to P15 partition, port margins
##################################################

==========
1. Runs
==========

P13 rebuilt the main partition from commit 73859d6 with the flow of P12
(05:55 to 06:00). Its placement is that of P11, since the synthesized
netlist did not change, and the tree, route and finish stages ran again. The
sign-off command's slack and electrical groups then ran on it (S06, ended
06:09). P14 (ended 06:17) and P15 (ended 06:22) tried two port margins in
the second build folder from the same RTL, and S07 (ended 06:30) read P15.

=============
2. Reports
=============

The flow reads P13 clean: setup 0.0 ps at SS, hold +8.1 ps at SS and +2.1 ps
at FF, extracted, no DRC marker and no global-route overflow. The sign-off
command does not:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 513 s
   FAIL  slack        69 of 72 items passed, 515 s
         fail setup/func/SS: -0.00574 ns (at least 0), cfg_lambda[11] to lambda[11]$_DFF_P_/D;
              39 of 29042 endpoints miss, by 0.0378 ns in all
   figures: period_ns=0.833 setup_slack_ns=-0.00574 hold_slack_ns=0.006522

S07 on P15 leaves two ends, on the slot counters:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 519 s
   FAIL  slack        69 of 72 items passed, 522 s
         fail setup/func/SS: -0.004048 ns (at least 0), tin_valid to u_ingress.next_slot[0]$_DFFE_PP_/D;
              2 of 29042 endpoints miss, by 0.005783 ns in all
   figures: period_ns=0.833 setup_slack_ns=-0.004048 hold_slack_ns=0.009756

==============
3. Diagnosis
==============

The settings port path ``cfg_lambda[11]`` carries three hold cells, 96 ps at
SS, which the hold margin of 12 ps put there. The sign-off command reads
port paths about 12 ps worse than the flow: its reference register arrives
4.3 ps later (326.6 ps against 322.3 ps), and its own extraction puts 9.6 fF
on the input net, 8 ps more on the pin. The flow therefore has to keep a
setup margin at the ports that it did not have.

P14 gave the ports a margin of 10 ps in both directions in place mode, with
the hold margins back at 5 ps. The window at the ports is too narrow for
20 ps of margin, and setup and hold both failed. P15 gave an 8 ps margin to
setup only (in the place-mode SDC) and kept hold margins of 12 ps at global
routing and 8 ps on the routed layout. Every port path then passes in both
directions except the slot counters, where the hold cells that FF needs
leave no room for setup at SS.

=========
4. Fix
=========

The flow of P15 was kept. The counters' miss needs the RTL change requested
after P05: the ingress counts from its registered ``word_valid`` and
``word_first``, so that ``tin_valid`` and ``tin_first`` reach only those two
flops. Commit 6fc9c80 (06:31) makes it ("The partition's ingress counts from
its registered word flags"). P16, the partition built from 6fc9c80, passes
the sign-off command's slack and electrical groups (setup met, hold +7.3 ps,
``part-p16-signoff.rst``).

======================
5. Before and after
======================

The following table gives the extracted figures of the flow and the sign-off
readings. P15's setup figures include its 8 ps margin.

===========================  ===================  ===================  ===================
Figure                       P13                  P14                  P15
===========================  ===================  ===================  ===================
setup WNS / TNS at SS, flow  0.0 ps / 0           -18.6 ps / -1.16 ns  -3.0 ps / -3.8 ps
hold WNS at SS, flow         +8.1 ps              not measured         +11.2 ps
hold WNS at FF, flow         +2.1 ps              -3.7 ps              +3.2 ps
sign-off setup at SS         -5.7 ps, 39 ends     not run              -4.0 ps, 2 ends
sign-off setup TNS           -37.8 ps             not run              -5.8 ps
sign-off hold                +6.5 ps              not run              +9.8 ps
sign-off electrical          PASS                 not run              PASS
DRC markers                  0                    not measured         0
global-route overflow        0                    not measured         0
===========================  ===================  ===================  ===================

=================
6. Not checked
=================

The partition of 73859d6 is not signed off: its slack group fails by 4.0 ps
on two ends. Only the slack and electrical groups ran on P13 and P15. P13
replaced the partition's GDS, LEF and Liberty views while the whole top
sign-off run S10 was reading them, so the partition-dependent results of S10
need a rerun (``top-t07-signoff.rst``). Paths through the memories rest on
the typical-only SRAM models and are estimates.
