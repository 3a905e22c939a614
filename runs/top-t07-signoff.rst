.. ----------------------------------------------------------------------------
.. top-t07-signoff.rst  Whole top sign-off run S10 on T07
.. ----------------------------------------------------------------------------

##############################################
S10 whole sign-off of the top, layout T07
##############################################

==========
1. Run
==========

S10 is the first run of every group of the sign-off command on the top. It
checks the routed top T07 with the partition's views and GDS from the main
partition build, and started at 05:40:

.. code-block:: text

   signoff run signoff/seaway.toml --out build/signoff-top-be/full -j 4 -D build=build/top-be \
       -D part_build=build/part-be/seaway_part -D part_views=build/part-be/seaway_part/views \
       -D top_views=build/top-be/seaway/views_final

The known misses before the run were the setup of the hub's skid inputs
(-46.6 ps at SS in the flow), the partition's sign-off, which had not passed,
so the levels group had to fail, and partition views older than the
partition's GDS.

=============
2. Reports
=============

The following lines are those of the groups that have ended, in the order
in which they ended.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   N/A   antenna      the kit has no antenna rules
   FAIL  design       13 of 14 items passed, 43 s
           fail macros: 1 macros of the RTL are missing from "macros": seaway_part
   FAIL  structure    5 of 6 items passed, 56 s
           fail latch: 11 latches not listed under [[allow]] what = "latch": scan_lockup_24, ...
   PASS  placement    4 of 4 items passed, 152 s
   FAIL  lvs          1 of 3 items passed, 437 s
           fail gds/cells: 1 cells differ between the GDS and the database: seaway_part is not drawn
                as in its library
   PASS  grid         7 of 7 items passed, 448 s
   PASS  macros       7 of 7 items passed, 612 s
   FAIL  crossings    3 of 6 items passed, 696 s
           fail unlisted/func: 2200 crossings with no [[crossing]] entry: presetn (asynchronous) to
                u_apb_reset.stage[1] (pclk), rst_n (asynchronous) to u_port_reset.stage[1] (clk), ...
   PASS  bench        17 of 17 items passed, 844 s
   FAIL  equiv        4 of 6 items passed, 856 s
           fail outputs: 32 of 332 outputs differ from the synthesised netlist: scan_out[0], ...
           fail registers: 23578 of 23603 registers' next states differ from the synthesised netlist
   FAIL  rtl          4 of 6 items passed, 1236 s
   PASS  coverage     3 of 3 items passed, 1616 s
   ERROR power        0 of 1 items passed, 1941 s
           error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 1941 s
   FAIL  electrical   21 of 25 items passed, 2281 s
           fail slew/func/SS: 1 pins over; worst rebuffer26614/A 0.3282 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2283 s
   PASS  corners      17 of 17 items passed, 2286 s
   FAIL  slack        75 of 78 items passed, 2289 s
           fail setup/func/SS: -0.040074 ns (at least 0), tone_in_first to u_hub.g_skid[0].u_gate.u_icg/ENA;
                8 of 48909 endpoints miss, by 0.14 ns in all
           fail setup/bist/SS: -0.044236 ns (at least 0), u_regs.cfg_age_min[15]$_DFFE_PP_/QN to
                u_part3/cfg_age_min[15]; 45 of 48903 endpoints miss, by 0.7857 ns in all
   PASS  gatesim      24 of 24 items passed, 3816 s
   PASS  routing      6 of 6 items passed, 4135 s
   PASS  exceptions   3 of 3 items passed, 4530 s
   PASS  clocks       44 of 44 items passed, 4531 s
   FAIL  constrained  32 of 33 items passed, 4531 s
           fail crossings/shift: clk to pclk: no bound on the paths to u_apb.apb_prdata[0]$_DFFE_PP_/D, ...;
                clk to tck: no bound on the paths to u_tap.u_acknowledge_sync.meta$_DFF_P_/D, ...
   FAIL  sdc          30 of 40 items passed, 4532 s
           fail driver/func: clk, pclk, presetn and 35 more: driven by BUFx2_ASAP7_75t_R, and no
                [[timing.port]] gives its driver
           fail input_delay/shift: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 46 more: no
                [[timing.port]] gives input_ns (the SDC has [0, 2.5] ns against the mean clock arrival at SS)

The DRC group was still running at 07:25. After 12 tiles it had counted 159
markers, against none from the router's own check, nearly all in the spine
(y = 200 to 260 um):

========================  =======
Rule                      markers
========================  =======
end-of-line keep-out      92
metal spacing             31
end-of-line spacing       19
corner spacing            11
minimum width             6
========================  =======

Some of the spacing markers are between shapes of one clock leaf net on M1.

==============
3. Diagnosis
==============

The failures fall into three kinds, and the DRC markers are a fourth, not
yet diagnosed. The database had the repair on extracted wires, which
reroutes nets, after its last detailed route.

The layout's own misses are the setup of the skid inputs in func and
capture, which the flow also reads (``top-t07-route.rst``), and one slew pin
8.2 ps over the limit.

The configuration of the top does not yet describe the layout. The
partition is a macro of the RTL that ``macros`` does not list. The 11 scan
lockup latches and the scan inserted by the layout flow are not declared
(``[[allow]]`` latch, ``[[inserted]]``), so equivalence and the RTL
comparison find the next state of almost every register different. The
crossings of the reset, APB and TAP domains have no ``[[crossing]]``
entries, and the shift-mode SDC leaves the handshake paths from ``clk`` into
``pclk`` and ``tck`` without a bound, since it false-paths them (T06). The
``[[timing.port]]`` entries of the top do not yet cover the clock, reset and
scan ports or the shift-mode budgets, which the sdc group compares with the
SDC. The power and IR groups could not run, because they look for the
SRAMs as macros of the top, where they sit inside the partitions, and a check
that cannot run fails.

Both levels changed under S10. The top's own DEF, GDS and netlist in its
build folder were rebuilt four times between 05:40 and 06:38, each time from
newer RTL (T08 and T09 among them). The partition was rebuilt twice: P11
(05:36 to 05:41) and P13 (05:55 to 06:00) replaced its GDS, LEF and Liberty
views. The top's timing of mode ``func`` started at 05:40, ``capture`` at
05:59 and ``bist`` at 06:04, so the modes were not all timed on the same
partition views. S09, on the same top from 05:34, read no settings miss,
while S10 reads 45 settings ends to ``u_part3`` failing in ``bist`` only.
The LVS group compares the ``seaway_part`` cell of the merged GDS, shape by
shape, with the partition GDS that the configuration names. An XOR of the
top's GDS of 06:34 against the partition GDS of that time found every drawn
layer identical, so the LVS miss of S10 comes from the partition GDS being
rewritten after the top had merged it, and the LEF needs no change. Every result of S10 that reads the layout needs a rerun
on fixed builds of both levels.

=========
4. Fix
=========

The following fixes follow from S10. The configuration and SDC changes pass
``signoff validate``, and none of them had been through a sign-off run when
this record was written.

========================================  =====================================================
Failure                                   Fix
========================================  =====================================================
skid inputs, func and capture             RTL edits of 06:10 (T08), then 6fc9c80 (T09, stopped)
settings to ``u_part3``, bist             6fc9c80 registers the settings near the partitions
slew pin ``rebuffer26614/A``              none yet
design                                    the partition listed among the top's macros (c11ec80)
structure                                 ``[[allow]]`` latch for ``scan_lockup_*``
equiv, rtl                                ``[[inserted]]`` scan with ``scan_en`` at 0, and the
                                          240 ``low1`` registers of the solver MAC listed under
                                          ``[[retimed]]``, since synthesis names them by bit
crossings                                 ``[[crossing]]`` entries by scheme (synchronizer,
                                          qualified, reset, other)
constrained                               the shift handshakes into D pins bounded by
                                          ``set_max_delay -ignore_clock_latency`` (one shift
                                          period) with ``set_false_path -hold``
sdc                                       ``[[timing.port]]`` entries for every port and mode
power, ir                                 ``power.macro_mw`` names ``seaway_part`` only
lvs and every layout-dependent group      the top built and signed off against a copy of the
                                          partition (``build/top-be/part_final``) that no
                                          partition run replaces
========================================  =====================================================

The equivalence of the top's synthesized netlist of the current RTL with that
RTL was proved outside the sign-off command, with the partition as a black
box, to support the ``[[retimed]]`` entry.

======================
5. Before and after
======================

The following table compares the slack and electrical groups of S09 and S10
on the same top layout.

===============================  ======================  ======================
Figure                           S09                     S10
===============================  ======================  ======================
setup WNS, func SS               -40.1 ps, 9 ends        -40.1 ps, 8 ends
setup WNS, bist SS               -40.1 ps, 8 ends        -44.2 ps, 45 ends
setup TNS, bist SS               -140 ps                 -785.7 ps
hold, worst                      +1.0 ps (TT)            not measured
slew faults at SS                1 pin, 328.1 ps         1 pin, 328.2 ps
===============================  ======================  ======================

=================
6. Not checked
=================

The top is not signed off. When this record was written the DRC, mutants,
levels, goals, faults and record groups of S10 had not ended. Its timing rests
on the partition's Liberty views, as the sign-off command notes, and is an
estimate. The memories inside the partitions are timed on typical-only
models.
