.. ----------------------------------------------------------------------------
.. part-p04-signoff-groups.rst  Partition sign-off groups on P04, structure and SDC
.. ----------------------------------------------------------------------------

##################################################
P04 partition, layout and constraint groups
##################################################

==========
1. Run
==========

The sign-off command checked the routed partition of P04 (commit 28c338d) in
twelve groups at once (S03, ended 04:36, 26 min):

.. code-block:: text

   signoff run signoff/seaway_part.toml \
       --only clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna,structure,corners,parasitics \
       --out build/signoff-part-be/checks -D build=build/part-be

=============
2. Reports
=============

Nine groups passed, antenna does not apply and two failed:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   FAIL  structure    6 of 7 items passed, 37 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   PASS  grid         7 of 7 items passed, 42 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  macros       15 of 15 items passed, 570 s
   PASS  parasitics   3 of 3 items passed, 705 s
   PASS  corners      17 of 17 items passed, 706 s
   PASS  exceptions   3 of 3 items passed, 1560 s
   PASS  constrained  33 of 33 items passed, 1560 s
   PASS  clocks       20 of 20 items passed, 1561 s
   FAIL  sdc          22 of 38 items passed, 1561 s
           fail input_delay/func: bist_addr[0], bist_addr[1], bist_addr[2] and 266 more: no [[timing.port]]
                gives input_ns (the SDC has [0, 0.6] ns against the mean clock arrival at SS)
           fail driver/func: bist_addr[0], bist_addr[1], bist_addr[2] and 271 more: driven by
                BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
           fail load/func: bist_fail[0], bist_fail[1], bist_fail[2] and 122 more: no [[timing.port]]
                gives load_ff (the SDC has 5)

The layout figures of the report are 10,979 um2 of cells and 11,009 um2 of
macros on a core of 189 x 189 um (61.9% utilization), 720,153 um of wire and
no router violation.

==============
3. Diagnosis
==============

Both failures are in the sign-off configuration, not in the layout.
``test_mode`` is a port of the partition that no logic reads, because the
partition has no clock gate and no asynchronous clear for it to hold. The
sdc group compares the SDC's port budgets with budgets declared in the
configuration, and the configuration declared none.

=========
4. Fix
=========

``signoff/seaway_part.toml`` received an ``[[allow]]`` entry for the unread
``test_mode`` input, with that reason, and four ``[[timing.port]]`` entries
that repeat the SDC's budgets. They are given in the following table.

==========  =========================  ==========  ==========  ===========
Ports       Modes                      Input ns    Output ns   Driver, load
==========  =========================  ==========  ==========  ===========
scan_*      func, capture, bist        0 to 0.417  0 to 0.417  BUFx2, 5 fF
scan_*      shift                      0 to 2.5    0 to 2.5    BUFx2, 5 fF
others      func, capture, bist        0 to 0.6    0 to 0.6    BUFx2, 5 fF
others      shift                      0 to 3.6    0 to 3.6    BUFx2, 5 fF
==========  =========================  ==========  ==========  ===========

The link ports give 0.6 ns of the 0.833 ns cycle to the top, since a
register stands at every partition port.

======================
5. Before and after
======================

The two failed groups were run again on the same layout with the changed
configuration (S04, ended 04:58, 22 min). The following table compares the
two runs.

===========  ===================  ===================
Group        S03                  S04
===========  ===================  ===================
structure    FAIL, 6 of 7         PASS, 7 of 7
sdc          FAIL, 22 of 38       PASS, 38 of 38
===========  ===================  ===================

=================
6. Not checked
=================

The function groups (bench, gate simulation, coverage, mutants),
equivalence, RTL, crossings, power, IR, DRC and LVS were not run on P04. The
antenna group cannot run, since the kit has no antenna rules. Timing of the
memory paths in the clocks and constrained groups rests on the typical-only
SRAM models.
