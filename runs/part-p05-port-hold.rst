.. ----------------------------------------------------------------------------
.. part-p05-port-hold.rst  Partition P05 to P10, input hold at FF
.. ----------------------------------------------------------------------------

################################################
P05 to P10 partition, input hold at FF
################################################

==========
1. Runs
==========

P05 to P10 were built in the second partition build folder from the RTL edits
that 73859d6 later committed (``tin_valid`` off the ``word_data`` enables,
settings without a reset, the RLS yield). Synthesis gave 65,248 cells and
13,774 registers, with a worst ideal-clock path of -132 ps (28c338d: -191 ps).
Each run went from synthesis or placement to the extracted layout, about
four minutes a run. P05 used the flow of P04, and each later run changed one
thing in the flow.

=============
2. Reports
=============

P05 meets setup at SS (worst flop-to-flop path +5.2 ps) but misses hold at FF
by 6.8 ps, TNS -78 ps, and at SS by 0.4 ps. The failing ends are the slot and
word counters of the ingress, which count straight from the ports:

.. code-block:: text

   Startpoint: tin_valid (input port clocked by clk)
   Endpoint: u_ingress.next_slot[0]$_DFFE_PP_
                    153.6  153.6   clock network delay (propagated)
                      0.0  153.6 ^ input external delay
      7.2   10.6   10.5  165.9 ^ input7595/Y (BUFx6f_ASAP7_75t_L)
      4.4   17.5   14.3  180.2 v _099208_/Y (AOI21x1_ASAP7_75t_L)
      0.6    5.8   11.0  191.1 v remap8306/Y (AO32x1_ASAP7_75t_L)
                    182.2  182.2   clock network delay (propagated)   (capture)
                      8.0  190.2   clock uncertainty
                      7.7  198.0   library hold time
                               -6.8   slack (VIOLATED)

``next_slot[*]``, ``receive_count[*]``, ``receive_slot[*]`` and
``word_index[*]`` fail the same way, from ``tin_valid`` and ``tin_first``.

==============
3. Diagnosis
==============

An input port is timed from one reference register at the mean clock
arrival, with 5% OCV on the reference. Every input-to-register path then
needs about 45 ps of delay at FF for hold, and must still meet setup in the
208 ps that the port keeps at SS. A plain port register takes a hold buffer
and passes. These counters put an adder and the enable between the port and
the flop, which leaves a window of about 10 ps between hold at FF and setup
at SS.

The repair could not see the whole miss. With both corners in one session the
timer picks a compromise reference register, and input hold at FF reads 5 to
10 ps better than in a session of the fast corner alone (a reference of
158.9 ps against 153.6 ps at FF for ``next_slot[0]``). The route-stage repair
therefore saw -1.5 ps and did not act, while a repair session of the fast
corner alone fixed every end at once (+12.6 ps with 622 buffers).

=========
4. Fix
=========

The following flow changes were tried, one a run.

====  ===========================================================  =========================
Run   Change                                                       Result
====  ===========================================================  =========================
P07   exact extraction in the routed repair, margins 5 and 8 ps,   no change (-6.8 ps FF)
      fill removed during the repair
P08   a separate hold stage of the fast corner after routing       FF hold +3.1 ps, SS setup
                                                                   -12.9 ps, TNS -96 ps
P09   hold margin 12 ps in the repair after global routing         FF hold +0.2 ps, SS setup
                                                                   -4.0 ps
P10   P09 with BUFx4 output port buffers                           SS setup met, FF hold
                                                                   -2.9 ps, TNS -36 ps
====  ===========================================================  =========================

P08 put one hold buffer on the ``tin_valid`` stem, 33 ps at SS on every
branch, so its hold stage was dropped again. P09 missed setup on two outputs
(``bist_fail[6]``, ``cup_data[18]``) driven through BUFx2 port buffers, which
P10 replaced with BUFx4. The flow of P10 was kept: a hold margin of 12 ps at
global routing and BUFx4 output port buffers. The lasting fix is in the RTL:
the counters should count from the registered ``word_valid`` and
``word_first``, so that the ports reach only those two flops. That change
was requested of the RTL and is followed in ``part-p13-port-margin.rst``.

======================
5. Before and after
======================

The following table gives the extracted figures of P05 and P10 and the
sign-off reading of P10 (S05, slack and electrical groups, ended 05:36).

===========================  ==================  ==================  ==================
Figure                       P05                 P10                 S05 on P10
===========================  ==================  ==================  ==================
setup WNS at SS              met (+5.2 ps flop)  met (+5.0 ps flop)  0, PASS
hold WNS at FF               -6.8 ps             -2.9 ps             +0.5 ps, PASS
hold TNS at FF               -78 ps              -36 ps              0
hold WNS at SS               -0.4 ps             not measured        not measured
DRC markers                  not measured        0                   \-
===========================  ==================  ==================  ==================

The sign-off command passes P10 while the flow still reads -2.9 ps at FF,
for the reason of section 3.

=================
6. Not checked
=================

Only the slack and electrical groups of the sign-off command ran on P10.
P06 left no figures. The P07 to P09 figures of setup TNS, overflow and
area were not kept. Paths through the memories rest on the typical-only SRAM
models and are estimates.
