.. ----------------------------------------------------------------------------
.. part-p03-tin-valid.rst  Partition P03 tin_valid port path and RTL change
.. ----------------------------------------------------------------------------

###############################################
P03 partition routed, tin_valid port path
###############################################

==========
1. Run
==========

P03 is the first routed and extracted partition (commit 28c338d, route at
03:40 in 2 min 41 s, no DRC marker). Timing was read on the extracted
layout at both corners by the flow's final timing step, and the views (LEF,
slow, fast and typical Liberty) were written in 24 s. The sign-off command
then ran its slack and electrical groups on the same layout (S01):

.. code-block:: text

   signoff run signoff/seaway_part.toml --only slack,electrical --out build/signoff-part-be/slack -D build=build/part-be

=============
2. Reports
=============

The flow's final timing gives the following figures for the extracted
layout.

========  ==========  ==========  ========  ========  ==========  ===============
corner    setup WNS   setup TNS   hold WNS  hold TNS  reg spread  memory lead
========  ==========  ==========  ========  ========  ==========  ===============
slow      -13.3 ps    -516 ps     +4.3 ps   0         19.7 ps     40.2 to 80.7 ps
fast      0.0         0           -2.1 ps   -6.5 ps   21.9 ps     16.9 to 35.2 ps
========  ==========  ==========  ========  ========  ==========  ===============

Every setup miss starts at ``tin_valid``. The worst path at SS:

.. code-block:: text

   Startpoint: tin_valid (input port clocked by clk)
   Endpoint: u_ingress.word_data[63]$_DFFE_PP_
                         600.0  945.6 v input external delay
        7   15.0   19.4   26.9  980.4 v input7910/Y (BUFx12f_ASAP7_75t_L)
        1    1.3   13.9   34.4 1014.8 v hold16011/Y (BUFx2_ASAP7_75t_R)
       26   16.0   24.5   34.1 1048.9 v rebuffer63/Y (BUFx10_ASAP7_75t_L)
        3    1.5   15.8   13.1 1062.0 ^ rebuffer6198/Y (INVx2_ASAP7_75t_L)
        1    0.6   17.8   26.2 1088.2 ^ _097485_/Y (AO22x1_ASAP7_75t_L)
                                -13.3   slack (VIOLATED)

The sign-off command reads the same path a little worse:

.. code-block:: text

   FAIL  slack        69 of 72 items passed, 545 s
         fail setup/func/SS: -0.015445 ns (at least 0), tin_valid to u_ingress.word_data[63]$_DFFE_PP_/D;
              65 of 28938 endpoints miss, by 0.6621 ns in all
   PASS  electrical   25 of 25 items passed, 543 s

The fast-corner hold misses are the inputs ``cin_data[13]``, ``obs_data[3]``
and ``cin_data[10]``, at about -2 ps each.

==============
3. Diagnosis
==============

The partition meets timing inside, with register-to-register paths at +20 ps
and better. All 64 bits of ``word_data``, and ``word_first``,
``word_subband`` and ``word_probe``, fail by about 12 ps. The port keeps
208 ps of the cycle, since the top's link takes 600 ps, and ``tin_valid``
has to reach 68 enable multiplexers through a buffer tree inside that
budget. The hold repair at FF then put a buffer on the shared net as well,
because the same input has a hold check at 0 ps. The cause is in
``seaway_ingress.sv``, where the input register is written only when
``tin_valid`` is high.

=========
4. Fix
=========

Two fixes followed. In the flow, P04 added a timing repair on extracted
wires to the route stage, which met setup on this RTL
(``part-p04-routed-repair.rst``). In the RTL, the ingress was changed to
capture ``word_data``, ``word_first``, ``word_subband`` and ``word_probe`` on
every cycle, because ``word_valid`` qualifies them one cycle later. Then
``tin_valid`` drives only ``word_valid`` and the slot counters, about 20
flops. The change was laid out from the working tree in P05 and committed in
73859d6.

======================
5. Before and after
======================

The following table compares P03 with P05, the first layout of the changed
ingress (flow of P04).

===============================  ======================  ======================
Figure                           P03 (28c338d)           P05 (edits of 73859d6)
===============================  ======================  ======================
setup WNS at SS, flow            -13.3 ps                met
worst flop-to-flop path at SS    +20 ps                  +5.2 ps
worst port path at SS            -13.3 ps (tin_valid)    +7.5 ps
setup TNS at SS                  -516 ps                 0
sign-off setup at SS             -15.4 ps, 65 ends       not run
===============================  ======================  ======================

=================
6. Not checked
=================

The fast-corner hold misses of P03 were left to P04. Memory leads and any
path through a memory rest on the typical-only SRAM models and are
estimates. The change of the ingress moved the hold problem to the slot
counters, which still count from ``tin_valid`` (``part-p05-port-hold.rst``).
