.. ----------------------------------------------------------------------------
.. top-t06-route.rst  Top T06 routed on the partition's final views
.. ----------------------------------------------------------------------------

##################################################
T06 top routed on the partition's final views
##################################################

==========
1. Run
==========

T06 routed the top (commit 28c338d) on the views of the routed partition:
the LEF of P03 cut back to the outline, the slow and fast Liberty views of
P03, and a typical view written from the final database and SPEF of P04. The repair setting
that works on every reachable end was active at placement, the tree and the
route. The route ended at 04:17 and the merged GDS at 04:19. The sign-off
command then ran its slack and electrical groups on the database of about
04:27 (S08, 19 min).

The clock tree balanced the top's registers (655 to 676 ps before balancing)
and the six partition pins (insertion 339 ps SS, 193 ps FF) to a target of
881 ps with 116 delay buffers, and ``pclk`` and ``tck`` were delayed to 887
and 885 ps. The tree stage estimated a hierarchy spread of 20.8 ps at SS and
58.2 ps at FF, with 781.5 um2 of hold buffers (5.21% of the cell area).

=============
2. Reports
=============

The flow reads func at SS as follows, with no DRC marker:

===================================  ====================  ==========
Stage                                setup WNS / TNS       hold WNS
===================================  ====================  ==========
placement, place mode (est.)         -73.0 ps / -229 ps    not measured
after the tree                       -131.6 ps / -15.0 ns  not measured
final (ext.)                         -118.4 ps / -4.59 ns  +11.9 ps
===================================  ====================  ==========

The worst final ends, extracted, func at SS:

.. code-block:: text

   u_hub.g_skid[1].u_gate.u_icg/ENA (ICGx1)   1353.7  1439.0  -85.3 (VIOLATED)  from tone_in_first
   u_hub.g_skid[0].u_gate.u_icg/ENA (ICGx1)   1358.2  1439.4  -81.2 (VIOLATED)
   u_hub.g_skid[0].partition[1]/D              1521.0  1635.8 -114.8 (VIOLATED)  from tone_in_subband[2]
   u_hub.skid_count[0]/D                       1555.8  1608.2  -52.5 (VIOLATED)
   u_part3/cfg_age_max[10] (seaway_part)       1393.1  1450.6  -57.5 (VIOLATED)

S08 reads:

.. code-block:: text

   SIGNOFF FAIL (slack, electrical); 75 of 78 slack items pass, 21 of 25 electrical
   setup func/capture/bist SS: -109.3 ps, 141 of 48,908 ends, -5.35 ns in all;
       worst tone_in_subband[2] -> u_hub.g_skid[0].partition[0]
   shift and every FF item pass; hold +1.8 ps worst
   slew SS: 2 pins over 320 ps (rebuffer10814/A 327 ps, remap34170/B 322 ps)

==============
3. Diagnosis
==============

Port budgets count from the mean clock arrival, 872 ps with the late derate.
The skid's clock gates are clocked about 250 ps before the registers they
feed, and the input ports reach their enables (``tone_in_first`` through an
OAI21 and an AND3) and a five-level decode of the partition number (subband
modulo 6) ahead of ``g_skid[*].partition``. About 100 ps of hold buffers sit
on the same inputs. The settings ``cfg_*`` leave ``u_regs`` at the hub and
cross about 700 um to ``u_part3`` within one cycle, against the partition's
72% share of the port. The 5% derates cost about 85 ps on every port path at
this latency.

The two slew faults are 7 ps and 2 ps over the limit of 320 ps. The route
stage repaired the design with no margin on slew or capacitance, so
extraction could take a pin over the limit.

The first merged GDS placed the south-row partitions flipped below y = 0,
because the stream step read the partition LEF from a relative path.

=========
4. Fix
=========

The following changes followed:

* RTL request for the skid: every ``tone_in_*`` input lands in a plain
  register of the skid, the gate enables come from registered state only,
  and ``partition`` is decoded from the registered subband a stage later (the
  rule of DR-11 applied to the inputs),
* RTL request for the settings: one register stage near the far partitions.
  Commit 6fc9c80 (06:31) makes both RTL changes, and T08 is its first
  layout,
* the route stage repairs the design after global routing with margins of
  10% on slew and capacitance, and repairs timing on extracted wires (T07),
* the stream step reads the partition LEF by its absolute path. The merged
  GDS then holds six instances at their DEF places, with a bounding box of
  (0, -0.04) to (792.18, 650.74) um.

======================
5. Before and after
======================

The following table compares T06 with T07, which has the flow changes but
not yet the RTL changes.

=============================  ======================  ======================
Figure                         T06                     T07
=============================  ======================  ======================
setup WNS / TNS, func SS, ext  -118.4 ps / -4.59 ns    -46.6 ps / -176.3 ps
hold WNS, func SS, ext         +11.9 ps                +9.3 ps
sign-off setup at SS           -109.3 ps, 141 ends     -40.1 ps, 9 ends
sign-off setup TNS             -5.35 ns                -145.6 ps
sign-off slew faults at SS     2 pins                  1 pin (328.1 ps)
DRC markers                    0                       0
=============================  ======================  ======================

=================
6. Not checked
=================

Every figure rests on the partition's Liberty views and is an estimate. The
partition views (03:48) were older than the partition's final database and
GDS (04:00). The partition GDS reaches 40 nm outside its outline, so shapes lie
below the top's die edge on the south row. Only the slack and electrical
groups of the sign-off command ran on T06.
