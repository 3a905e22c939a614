.. ----------------------------------------------------------------------------
.. top-t07-route.rst  Top T07 routed with repair on extracted wires
.. ----------------------------------------------------------------------------

##################################################
T07 top routed with repair on extracted wires
##################################################

==========
1. Run
==========

T07 is the routed top that the whole sign-off run S10 checks. It was built between 05:19 and 05:33 from the RTL edits that
73859d6 later committed (the collector's own reset synchronizer among them),
on the partition's final views as in T06. Its route stage repairs the design
after global routing with 10% margins on slew and capacitance, then repairs
timing on extracted wires at both corners between two detailed routes, and
ends with the router's clean-up pass. The sign-off command ran its slack and
electrical groups on it (S09, 05:34 to 05:54).

=============
2. Reports
=============

After placement (func SS, estimated wires) one end missed, by 47.1 ps, and
hold was +19.2 ps, and FF met. The following table gives the final figures of the
top alone with the partition's Liberty views, extracted, with propagated
clocks. Detailed routing left no marker.

===============  ==========  ==========  ==========
Mode / corner    WNS         TNS         hold WNS
===============  ==========  ==========  ==========
func SS          -46.6 ps    -176.3 ps   +9.3 ps
capture SS       -46.6 ps    -176.3 ps   +9.3 ps
bist SS          -46.6 ps    -176.3 ps   +9.3 ps
shift SS         met         0           +9.3 ps
all modes FF     met         0           +2.1 ps
===============  ==========  ==========  ==========

All eight failing ends are inputs of the hub's skid:

.. code-block:: text

   u_hub.g_skid[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1358.9 1405.5  -46.6 (VIOLATED)
   u_hub.g_skid[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1358.1 1390.0  -31.9 (VIOLATED)
   u_collector.u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1371.8 1396.0  -24.2 (VIOLATED)
   u_hub.g_skid[0].partition[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1537.6 1558.3  -20.7 (VIOLATED)
   u_hub.g_skid[1].partition[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1539.8 1554.4  -14.6 (VIOLATED)
   u_hub.complete[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1534.6 1537.4   -2.8 (VIOLATED)

S09 reads the same worst end 6.5 ps better:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 1242 s
         fail slew/func/SS: 1 pins over; worst rebuffer26614/A 0.3281 ns (at most 0.32)
   FAIL  slack        75 of 78 items passed, 1247 s
         fail setup/func/SS: -0.040074 ns (at least 0), tone_in_first to u_hub.g_skid[0].u_gate.u_icg/ENA;
              9 of 48909 endpoints miss, by 0.1456 ns in all
         note: timed by the project's Liberty views as given, not flat: seaway_part

==============
3. Diagnosis
==============

The repair on extracted wires took the top from -118.4 ps to -46.6 ps, and
the ends that are left are those of the RTL request raised on T06: the
``tone_in_*`` inputs reach the skid's clock-gate enables and the decode of
``partition`` within the port's budget (``top-t06-route.rst``). The settings
paths to ``u_part3`` meet in the flow's timing, but S10 reads them failing in
mode ``bist`` (``top-t07-signoff.rst``). The remaining slew fault is one pin,
8.1 ps over the limit at SS. A BUFx12 in the channel between W0 and W1 drives
``u_part5/evt_obs_dropped`` 195 um along M7 over W0, where no buffer can be
placed, and the flow's estimate of that slew was 168 ps.

=========
4. Fix
=========

The skid and settings changes are in commit 6fc9c80 (06:31): the hub writes
each beat into the skid's tail slot while ``tone_in_ready`` is high, the gate
enables come from registers, the partition is decoded from the registered
subband a cycle later, and the settings pass one register stage for each
pair of partitions. The layout of 6fc9c80 is T08, which was stopped in its
route stage at 06:38. The slew fault had no fix when this record was
written.

======================
5. Before and after
======================

The following table compares T06 with T07. Both are extracted, on the
partition's Liberty views.

===============================  ======================  ======================
Figure                           T06                     T07
===============================  ======================  ======================
setup WNS / TNS, func SS         -118.4 ps / -4.59 ns    -46.6 ps / -176.3 ps
failing ends, func SS            not measured            8
hold WNS, func SS / FF           +11.9 ps / not meas.    +9.3 ps / +2.1 ps
sign-off setup, func SS          -109.3 ps, 141 ends     -40.1 ps, 9 ends
sign-off hold, worst             +1.8 ps                 +1.0 ps (TT)
sign-off slew faults at SS       2                       1
flat setup, func SS              -75.6 ps (F01)          -30.7 ps (F02)
DRC markers                      0                       0
===============================  ======================  ======================

=================
6. Not checked
=================

Hold cells take 9.7% of the top's cell area, above the limit of 7%
(``top-t08-route.rst``). The figures of the top rest on the partition's
Liberty views and are estimates, and the flat figures rest on the typical-only SRAM models inside
the partitions. The sign-off run of the whole top on T07 is recorded in
``top-t07-signoff.rst``.
