.. ----------------------------------------------------------------------------
.. README.rst  Table of the layout and sign-off runs
.. ----------------------------------------------------------------------------

#####################
Seaway-SIC run table
#####################

==========
1. Runs
==========

The partition ``seaway_part`` and the top ``seaway`` are laid out by the
repository's flow, each in a build folder of its own, and the routed layouts
that decided something are checked by the sign-off command. All runs were
made on 2026-12-22 up to S23, on 2026-12-23 from S24 and on 2026-12-24
from S38, and every time below is UTC.

The synthesis of each level is P00 and T00. Layout runs of the partition are
numbered P01 to P16 as in the partition's run log, layout runs of the top T01
to T10, flat timing runs across the hierarchy F01 and F02, and sign-off runs
S01 upward. Partition runs 2 and 6 left no figures and are not listed. Runs
P05, P07 to P10, P12 and P14 to P16 were made in a second build folder of
the partition, beside the main one. P17 was built in a third folder for the
whole sign-off run S11, from the same RTL and flow as P16, and its stage
reports match those of P16.

The RTL column gives the commit that a run was built from. Runs between 05:00
and 05:50 were built from uncommitted RTL edits, marked "edits of 73859d6"
because that commit took them up at 05:50: ``tin_valid`` off the
``word_data`` enables, settings without a reset, the RLS yield in the
scheduler and the collector's own reset synchronizer. P13 synthesized the
partition again from 73859d6 and reused the placement of P11, whose inputs
had not changed. T08 was built from the RTL of the working tree at about
06:10, marked "edits of 06:10", and commit 6fc9c80 followed at 06:31. The
RTL column of a top run names the top's RTL. Every top run up to T07, and
F01 and F02, read a partition of commit 28c338d: early views of a partition
placed in the top's build folder up to T05, then the views of P03 and the
database and SPEF of P04. The synthesis of commit 28c338d is recorded in
``synthesis-28c338d.rst``.

From 16:19 the runs were made on a second machine, which started with an
empty build folder. P21 and T11 rebuilt P20 and T10 there from commit
2541439 at 8 threads, and their reports equal the earlier ones. T12 was built
in a build folder of its own, with the partition of P21, from the RTL of
commit 96a6762, and its sign-off runs read that folder. S16 and S17 were
stopped: S16 once its first mode had been read, and S17 when it and S18
together left 2 GB of the machine's 47 GB free, since two whole runs at a
top and a partition do not fit side by side.

On 2026-12-23 the same machine went on in the main build folder. T13 is the
top with a dense M8 and M9 grid, S25 its whole sign-off run, and F03 its
flat timing. T14 and T13e were built in a copy of that folder (``build-t14``)
beside S25, so that S25's inputs stayed as they were: T14 tried a wire cut in
the route stage and was not kept, and T13e is T13 with the routed ECO stage.
The main build folder was brought to T13e once S25 had been stopped.

From 17:44 the partition was laid out again on the outline that the measured
allowance gives (P22) and the top on its views (T15 to T17e), as
``closure-p22-t17.rst`` records. T17 and T17e were built in a second build
folder (``build2``) with a worktree of the same commit, and the final runs
S35, S36 and F06 and the hand-off run H01 read that folder.

On 2026-12-24 a new machine started from a clean checkout with an empty
build folder. P22 and T17's stages were built again there from the
committed files and gave the same reports; T18 is T17 with a changed routed
ECO stage, as ``top-t18-signoff.rst`` records. S38, S39, S40, F07 and H02
read that folder, and T18b is a second clean build in another folder that
only served to compare files.

Later on 2026-12-24 the R3-1 RTL was laid out (P23, T19, T19a) and signed
off (S43 to S46), as ``closure-r31-p23-t19.rst`` records. From 18:15 another
new machine started with empty build folders: P23 and T19a were built again
there from the committed files for the hand-off run H04, and C03 is a clean
CI in a folder of its own.

================
2. Run table
================

The following table gives one row for each run. Setup is the worst negative
slack and the total negative slack of mode ``func`` at the slow corner (SS),
and hold the worst hold slack, unless the cell names another mode or corner.
The state of the wires is given in each cell: ``est.`` for estimated wires at
placement, ``tree`` after the clock tree, ``GR`` after global routing and
``ext.`` for extracted parasitics of the routed layout. Overflow is that of
the global route, and DRC the router's marker count after detailed routing. A
dash marks a stage that the run did not reach, and "not measured" a figure
that the run's reports do not keep. For a sign-off run the setup cell gives
the worst slack, the failing ends and their total, and the hold cell the
worst hold slack over all corners. Figures marked (E) are estimates
(section 3).

.. list-table::
   :header-rows: 1
   :widths: 6 9 5 9 14 18 12 6 6 12 12

   * - Run
     - Time
     - Level
     - RTL
     - Stage reached
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - P00
     - 03:13
     - part
     - 28c338d
     - synthesis, 64,805 cells
     - -190.9 ps / -32.1 ns (ideal clocks)
     - not measured
     - \-
     - \-
     - 19,956 um2
     - ``synthesis-28c338d.rst``
   * - P01
     - 03:17 to 03:33
     - part
     - 28c338d
     - detailed route, extraction stopped (RCX-0577)
     - 0.0 ps / 0 (est.); -74.8 ps / -11.98 ns (GR, before repair)
     - +18.8 ps SS (est.); -8.5 ps (GR)
     - 0
     - 107
     - 21,780 um2 with macros, 60.7% (est.)
     - ``part-p01-place.rst``, ``part-p01-route.rst``
   * - P03
     - 03:40 to 03:48
     - part
     - 28c338d
     - extracted, views written
     - -13.3 ps / -516 ps (ext.)
     - -2.1 ps FF (ext.)
     - not measured
     - 0
     - not measured
     - ``part-p03-tin-valid.rst``
   * - S01
     - 03:48 to 03:57
     - part (P03)
     - 28c338d
     - sign-off slack and electrical, FAIL
     - -15.4 ps, 65 ends, -662 ps
     - +3.5 ps
     - \-
     - \-
     - \-
     - ``part-p03-tin-valid.rst``
   * - P04
     - 03:58 to 04:01
     - part
     - 28c338d
     - extracted, GDS
     - 0.0 ps / 0 (ext.)
     - -2.1 ps FF, +7.3 ps SS (ext.)
     - not measured
     - 0
     - cells 10,979 um2, 61.9%
     - ``part-p04-routed-repair.rst``
   * - S02
     - 04:01 to 04:10
     - part (P04)
     - 28c338d
     - sign-off slack and electrical, PASS
     - 0 ps, no end fails
     - +4.0 ps
     - \-
     - \-
     - \-
     - ``part-p04-routed-repair.rst``
   * - S03
     - 04:10 to 04:36
     - part (P04)
     - 28c338d
     - sign-off, 12 layout and constraint groups, FAIL (structure, sdc)
     - \-
     - \-
     - \-
     - 0 (sign-off routing check)
     - cells 10,979 um2, 61.9%
     - ``part-p04-signoff-groups.rst``
   * - S04
     - 04:36 to 04:58
     - part (P04)
     - 28c338d
     - sign-off sdc and structure, PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``part-p04-signoff-groups.rst``
   * - P05
     - 04:59 to 05:03
     - part
     - edits of 73859d6
     - extracted
     - met, worst flop +5.2 ps (ext.)
     - -6.8 ps / -78 ps FF, -0.4 ps SS (ext.)
     - not measured
     - not measured
     - not measured
     - ``part-p05-port-hold.rst``
   * - P07
     - 05:09 to 05:13
     - part
     - edits of 73859d6
     - extracted
     - not measured
     - -6.8 ps FF (ext.)
     - not measured
     - not measured
     - not measured
     - ``part-p05-port-hold.rst``
   * - P08
     - 05:15 to 05:19
     - part
     - edits of 73859d6
     - extracted, hold stage after routing
     - -12.9 ps / -96 ps (ext.)
     - +3.1 ps FF (ext.)
     - not measured
     - not measured
     - not measured
     - ``part-p05-port-hold.rst``
   * - P09
     - 05:19 to 05:23
     - part
     - edits of 73859d6
     - extracted
     - -4.0 ps / not measured (ext.)
     - +0.2 ps FF (ext.)
     - not measured
     - not measured
     - not measured
     - ``part-p05-port-hold.rst``
   * - P10
     - 05:23 to 05:27
     - part
     - edits of 73859d6
     - extracted
     - -6.3 ps (est.); met, worst flop +5.0 ps (ext.)
     - -2.9 ps / -36 ps FF (ext.)
     - not measured
     - 0
     - not measured
     - ``part-p05-port-hold.rst``
   * - S05
     - 05:28 to 05:36
     - part (P10)
     - edits of 73859d6
     - sign-off slack and electrical, PASS
     - 0 ps, no end fails
     - +0.5 ps
     - \-
     - \-
     - \-
     - ``part-p05-port-hold.rst``
   * - P11
     - 05:36 to 05:41
     - part
     - edits of 73859d6
     - extracted, views, equivalence
     - -6.3 ps (est.); 0.0 ps / 0 (ext.)
     - -2.9 ps / -36 ps FF, +9.0 ps SS (ext.)
     - not measured
     - 0
     - cells 10,687 um2, 60.7% (est.)
     - ``part-p12-memory-tap.rst``
   * - P12
     - 05:43 to 05:48
     - part
     - edits of 73859d6
     - extracted
     - 0.0 ps / 0, worst flop +5 ps (ext.)
     - +2.1 ps FF, +8.1 ps SS (ext.)
     - not measured
     - not measured
     - not measured
     - ``part-p12-memory-tap.rst``
   * - P13
     - 05:55 to 06:00
     - part
     - 73859d6
     - extracted, views, equivalence
     - -29.8 ps / -423 ps (GR); 0.0 ps / 0 (ext.)
     - +2.1 ps FF, +8.1 ps SS (ext.)
     - 0
     - 0
     - 21,940 um2 with macros, 61% (tree)
     - ``part-p13-port-margin.rst``
   * - S06
     - 06:00 to 06:09
     - part (P13)
     - 73859d6
     - sign-off slack and electrical, FAIL
     - -5.7 ps, 39 ends, -37.8 ps
     - +6.5 ps FF
     - \-
     - \-
     - \-
     - ``part-p13-port-margin.rst``
   * - P14
     - 06:10 to 06:17
     - part
     - 73859d6
     - extracted
     - -18.6 ps / -1.16 ns (ext.)
     - -3.7 ps FF (ext.)
     - not measured
     - not measured
     - not measured
     - ``part-p13-port-margin.rst``
   * - P15
     - 06:17 to 06:22
     - part
     - 73859d6
     - extracted
     - -3.0 ps / -3.8 ps (ext., 8 ps port margin included)
     - +3.2 ps FF, +11.2 ps SS (ext.)
     - 0
     - 0
     - 21,840 um2 with macros, 61% (est.)
     - ``part-p13-port-margin.rst``
   * - S07
     - 06:22 to 06:30
     - part (P15)
     - 73859d6
     - sign-off slack and electrical, FAIL
     - -4.0 ps, 2 ends, -5.8 ps
     - +9.8 ps FF
     - \-
     - \-
     - \-
     - ``part-p13-port-margin.rst``
   * - P16
     - 06:43 to 06:47
     - part
     - 6fc9c80
     - extracted, views
     - -3.1 ps (est.), -2.8 ps / -22.3 ps (ext., 8 ps port margin included)
     - +8.2 ps FF, +20.2 ps SS (ext.)
     - 0
     - 0
     - 21,830 um2 with macros, 61% (est.), 61.4% final
     - ``part-p16-signoff.rst``
   * - S12
     - 06:59 to 07:07
     - part (P16)
     - 6fc9c80
     - sign-off slack and electrical, PASS
     - 0 ps, no end fails
     - +7.3 ps
     - \-
     - \-
     - \-
     - ``part-p16-signoff.rst``
   * - P17
     - 06:42 to 06:47
     - part
     - 6fc9c80
     - extracted, views, copy of P16 for S11
     - -3.1 ps (est.), -16.2 ps / -47.7 ps (GR, after repair)
     - +5.1 ps (GR)
     - 0
     - 0
     - 21,830 um2 with macros, 61% (est.)
     - ``part-p16-signoff.rst``
   * - S11
     - from 06:47
     - part (P17)
     - 6fc9c80
     - whole sign-off, running at 07:47, IR FAIL
     - 0 ps, no end fails (slack PASS)
     - not yet reported
     - \-
     - not yet reported
     - not yet reported
     - ``part-p16-signoff.rst``
   * - T00
     - 03:16
     - top
     - 28c338d
     - synthesis, 61,398 cells
     - -179 ps / not measured (ideal clocks)
     - not measured
     - \-
     - \-
     - 10,945 um2
     - ``synthesis-28c338d.rst``
   * - T01
     - 03:20
     - top
     - 28c338d
     - placed
     - -492 ps / -42.7 ns, place mode (est.) (E)
     - +11.4 ps (est.) (E)
     - \-
     - \-
     - die 792.18 x 650.70 um
     - ``top-t01-place.rst``
   * - T02
     - 03:27
     - top
     - 28c338d
     - placed
     - -84.6 ps / -305 ps (est.) (E)
     - +2.3 ps FF, +11.6 ps SS (est.) (E)
     - \-
     - \-
     - not measured
     - ``top-t02-place.rst``
   * - T03
     - 03:29 to 03:40
     - top
     - 28c338d
     - clock tree
     - -130.9 ps / -15.6 ns (tree) (E)
     - +1.7 ps (tree) (E)
     - \-
     - \-
     - hold buffers 723 um2, 4.79% of cells
     - ``top-t03-cts.rst``
   * - T04
     - 03:50
     - top
     - 28c338d
     - detailed route, 13 rounds
     - not measured
     - not measured
     - not measured
     - 8,345
     - not measured
     - ``top-t04-route.rst``
   * - T05
     - 04:05
     - top
     - 28c338d
     - extracted
     - -59.1 ps / -0.71 ns (ext.) (E)
     - +3.3 ps FF, +5.9 ps SS (ext.) (E), shift -599 ps
     - not measured
     - 0
     - hold cells 4.8% of cells (tree)
     - ``top-t05-route.rst``
   * - T06
     - 04:27
     - top
     - 28c338d
     - extracted, merged GDS
     - -118.4 ps / -4.59 ns (ext.) (E)
     - +11.9 ps (ext.) (E)
     - not measured
     - 0
     - hold buffers 781.5 um2, 5.21% of cells (tree)
     - ``top-t06-route.rst``
   * - S08
     - after 04:27
     - top (T06)
     - 28c338d
     - sign-off slack and electrical, FAIL
     - -109.3 ps, 141 ends, -5.35 ns (E)
     - +1.8 ps (E)
     - \-
     - \-
     - \-
     - ``top-t06-route.rst``
   * - F01
     - 05:00 to 05:02
     - top (T06)
     - 28c338d
     - flat timing, both netlists and SPEF
     - -75.6 ps / -1.6 ns (ext.) (E)
     - -13.6 ps SS; shift -104.4 ps SS (E)
     - \-
     - \-
     - 532,840 cells
     - ``top-t06-flat.rst``
   * - T07
     - 05:27
     - top
     - edits of 73859d6
     - extracted, merged GDS
     - -46.6 ps / -176.3 ps (ext.) (E)
     - +2.1 ps FF, +9.3 ps SS (ext.) (E)
     - not measured
     - 0
     - hold cells 9.7% of cells
     - ``top-t07-route.rst``
   * - F02
     - 05:30 to 05:33
     - top (T07)
     - edits of 73859d6
     - flat timing, both netlists and SPEF
     - -30.7 ps / -63.6 ps (ext.) (E)
     - -9.2 ps SS, +1.6 ps FF (E)
     - \-
     - \-
     - \-
     - ``top-t07-route.rst``
   * - S09
     - 05:34 to 05:54
     - top (T07)
     - edits of 73859d6
     - sign-off slack and electrical, FAIL
     - -40.1 ps, 9 ends, -145.6 ps (E)
     - +1.0 ps TT (E)
     - \-
     - \-
     - \-
     - ``top-t07-route.rst``
   * - S10
     - from 05:40
     - top (T07)
     - edits of 73859d6
     - whole sign-off, still running at 07:47
     - -44.2 ps bist, 45 ends, -786 ps, func -40.1 ps, 8 ends, -140 ps (E)
     - not measured
     - \-
     - 159 after 12 tiles (running)
     - not measured
     - ``top-t07-signoff.rst``
   * - T08
     - 06:22
     - top
     - edits of 06:10
     - extracted
     - -7.5 ps / -14.6 ps (ext.) (E)
     - +27.5 ps (ext.) (E)
     - not measured
     - not measured
     - hold cells 9.3% of cells
     - ``top-t08-route.rst``
   * - T09
     - 06:32 to 06:38
     - top
     - 6fc9c80
     - clock tree, stopped during routing
     - -72.1 ps / -150.6 ps (est.), -135.8 ps / -4.85 ns (tree) (E)
     - +5.0 ps (tree) (E)
     - \-
     - \-
     - 229,452 um2 with partitions, 45% (tree)
     - ``top-t08-route.rst``
   * - P20
     - 09:34 to 09:39
     - part
     - 323f85b
     - extracted, GDS, views (flow 3b4b163)
     - -5.3 ps / -5.3 ps (ext., with the flow's 8 ps port margin)
     - +1.3 ps FF, +17.0 ps SS (ext.)
     - not measured
     - 0
     - 21,945 um2, 61% (tree)
     - ``excerpts/p20-seaway_part.txt``
   * - S13
     - 11:20 to 14:10
     - part (P20)
     - 323f85b
     - whole sign-off, FAIL: gatesim, mutants, record
     - slack passes, 72 of 72 items
     - +4.2 ps
     - \-
     - \-
     - 10,954 um2 of cells
     - ``excerpts/s13-seaway_part.txt``
   * - T10
     - 11:49 to 14:15
     - top
     - 323f85b
     - extracted, merged GDS (flow 7de1466)
     - -5.3 ps (est.); -58.3 ps / -455.1 ps (ext.)
     - +12.3 ps FF (ext.)
     - not measured
     - 0
     - 230,298 um2 with partitions, 45%; hold cells 6.41%
     - ``excerpts/t10-seaway.txt``
   * - P21
     - 16:20 to 16:29
     - part
     - 323f85b
     - extracted, GDS, views (flow 3b4b163), rebuilt on a new machine
     - equal to P20
     - equal to P20
     - \-
     - 0
     - equal to P20
     - ``excerpts/p20-seaway_part.txt``
   * - T11
     - 16:27 to 16:43
     - top
     - 323f85b
     - extracted, merged GDS (flow 7de1466), rebuilt on a new machine
     - -5.3 ps (est.); -58.3 ps / -455.1 ps (ext.)
     - +12.3 ps FF (ext.)
     - not measured
     - 0
     - equal to T10
     - ``top-t12-route.rst``
   * - S14
     - 16:27 to 17:32
     - part (P21)
     - 323f85b
     - gatesim alone, OPEN: rls_long timed out at 20 minutes, later runs skipped
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top-t12-route.rst``
   * - S15
     - 16:51 to 17:27
     - top (T11)
     - 323f85b
     - whole sign-off, stopped once T12 was built
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top-t12-route.rst``
   * - S16
     - 16:46 to 17:08
     - top (T11)
     - 323f85b
     - slack, clocks, electrical, stopped after func
     - -56.9 ps, 25 ends (func SS)
     - +38.0 ps (func SS)
     - \-
     - \-
     - \-
     - ``top-t12-route.rst``
   * - T12
     - 17:00 to 17:31
     - top
     - 96a6762
     - extracted, merged GDS, flat timing (flow 7de1466)
     - 0.0 ps (est.); 0.0 ps / 0 (ext.); flat -1.4 ps / -8.4 ps
     - +20.4 ps SS, +8.6 ps FF (ext.); flat +10.6 ps FF
     - not measured
     - 0
     - 229,966 um2 with partitions, 45%; hold cells 5.84%
     - ``top-t12-route.rst``
   * - S17
     - 17:40 to 18:07
     - top (T12)
     - 96a6762
     - whole sign-off, stopped with 2 GB of memory left beside S18
     - +3.0 ps (func SS), no end fails
     - +8.6 ps (func FF)
     - \-
     - \-
     - \-
     - ``top-t12-route.rst``
   * - S18
     - 18:06 to 20:14
     - part (P21)
     - b92c2ec
     - whole sign-off, FAIL only on three stale rows of ``signoff/pending``
     - slack passes, 72 of 72 items
     - +4.2 ps
     - \-
     - \-
     - 10,954 um2 of cells
     - ``excerpts/s18-seaway_part.txt``
   * - S19
     - 18:10 to 21:40
     - top (T12)
     - 96a6762
     - every group but drc, lvs, gatesim and mutants; ir fails
     - +3.0 ps (func SS), no end fails in any mode
     - +8.6 ps (FF)
     - \-
     - \-
     - \-
     - ``excerpts/s19-seaway.txt``
   * - S20
     - 19:58 to 21:59
     - part (P21)
     - b92c2ec
     - whole sign-off, SIGNOFF PASS, 27 checks (folder ``seaway_part_s19``)
     - slack passes, 72 of 72 items
     - +4.2 ps
     - \-
     - \-
     - \-
     - ``excerpts/s20-seaway_part.txt``
   * - S21
     - 20:22 to 21:00
     - top
     - b92c2ec
     - lock, design, bench and mutants: mutants 30 of 30, control 16 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/s19-seaway.txt``
   * - S22
     - 20:29 to 20:51
     - top (T12)
     - 96a6762
     - lvs alone, 7 of 7 items pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/s19-seaway.txt``
   * - S23
     - 20:53 to 21:50
     - top (T12)
     - b92c2ec
     - gatesim alone, OPEN: 17 of 24, rls_long of the final netlist timed out
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/s19-seaway.txt``
   * - S24
     - 01:08 to 01:50
     - top (T12)
     - 96a6762
     - ir alone, stopped after VDD: 2.19%, as in S19
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top-t13-grid.rst``
   * - T13
     - 01:24 to 01:34
     - top
     - 96a6762
     - extracted, merged GDS (flow 948072d, dense M8 and M9 grid)
     - 0.0 ps / 0 (ext.)
     - +9.2 ps SS, +5.2 ps FF (ext.)
     - not measured
     - 0
     - hold cells 6.53%
     - ``top-t13-grid.rst``
   * - S25
     - 01:54 to 04:33 (stopped)
     - top (T13)
     - 96a6762
     - whole sign-off, stopped during drc and mutants: 24 checks pass, electrical fails on one pin
     - 0 ps worst, no end fails in any mode or corner
     - +9.3 ps (FF)
     - \-
     - \-
     - \-
     - ``excerpts/s25-seaway.txt``
   * - F03
     - 03:03 to 03:09
     - top (T13)
     - 96a6762
     - flat timing, every mode and corner (commit e6a82d3)
     - -19.0 ps / -25.9 ps (SS, func); 0.0 ps FF
     - +0.8 ps SS, +5.2 ps FF
     - \-
     - \-
     - \-
     - ``top-t13-grid.rst``
   * - T14
     - 03:20 to 03:27
     - top
     - 96a6762
     - route stage redone with wires cut at 100 um, not kept
     - -6.6 ps / -23.8 ps (ext.)
     - +10.3 ps SS, +4.5 ps FF (ext.)
     - not measured
     - 0
     - 1,391 buffers more; hold cells 6.75%
     - ``top-t13-grid.rst``
   * - T13e
     - 03:56 to 03:59
     - top
     - 96a6762
     - T13 with the routed ECO stage (``rebuffer1627`` to BUFx16f)
     - 0.0 ps / 0 (ext.)
     - equal to T13
     - \-
     - 0
     - equal to T13
     - ``top-t13-grid.rst``
   * - S26
     - 04:00 to 05:10
     - top (T13e)
     - 96a6762
     - electrical and slack alone: 25 of 25 and 78 of 78, worst slew 315.7 ps (SS)
     - 0 ps worst, no end fails in any mode or corner
     - +9.3 ps (FF)
     - \-
     - \-
     - \-
     - ``excerpts/s25-seaway.txt``
   * - S27
     - 04:36 to 06:42
     - top (T13e)
     - 96a6762
     - drc and levels alone at 12 jobs: drc passes, 3 of 3 items (1,056 of 5,280 windows drawn), levels passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top-t13-grid.rst``
   * - F04
     - 05:13 to 05:23
     - top (T13e)
     - 96a6762
     - flat timing, every mode and corner, skew and scan shift: equal to F03
     - -19.0 ps / -25.9 ps (SS, func); 0.0 ps FF
     - +0.8 ps SS, +5.2 ps FF
     - \-
     - \-
     - \-
     - ``top-t13-grid.rst``
   * - C01
     - 08:05 to 09:25
     - both
     - 96a6762
     - the steps of make ci beside the layouts, on the main build: function groups, check cases and early runs of both levels all pass; the top's early run stops on a missing typical view when that view is taken away
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - S28
     - 08:10 to 11:21
     - top (T13e)
     - 96a6762
     - whole sign-off run at 8 jobs: SIGNOFF FAIL, 29 checks pass, record fails (no row of the top in ``signoff.csv``); drc 1,056 windows, mutants 30 of 30 and control 16 of 20
     - 0 ps worst, no end fails in any mode or corner
     - +9.3 ps (FF)
     - \-
     - 0
     - 15,591 um2 cells
     - ``excerpts/s28-seaway.txt``
   * - S29
     - 09:57 to 10:38
     - both
     - 96a6762
     - lock, design, bench, coverage and mutants of the bench of 8fbaa33: all pass, mutants 30 of 30 and control 18 of 20 at the top, bench and coverage of the partition pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - S30
     - 11:38 to 13:46
     - top (T13e)
     - 96a6762
     - whole sign-off run at 12 jobs with ``--record`` on the bench of 8fbaa33: SIGNOFF PASS, 29 checks pass, record writes the top's 18 figures
     - 0 ps worst, no end fails in any mode or corner
     - +9.3 ps (FF)
     - \-
     - 0
     - 15,591 um2 cells
     - ``excerpts/s30-seaway.txt``
   * - P22
     - 18:17 to 18:25
     - part
     - 96a6762
     - side 186.84 um from the measured allowance, output port registers clocked ahead of the mean (flow 44b92e6)
     - -28.1 ps / -363 ps (GR); -16.8 ps / -2,480 ps (ext., with the 8 ps port margin)
     - +6.7 ps FF (ext.)
     - 2 edges
     - 0
     - 62.8% routed, 34,909 um2 die; hold cells 1.18%
     - ``closure-p22-t17.rst``
   * - S31
     - 18:29 to 18:50
     - part (P22)
     - 96a6762
     - slack and electrical alone: 72 of 72 and 25 of 25 (folder ``signoff-p22d``)
     - 0 ps worst, no end fails
     - +3.4 ps
     - \-
     - \-
     - \-
     - ``closure-p22-t17.rst``
   * - T15
     - 18:29 to 18:45
     - top
     - 96a6762
     - on P22: trunk balanced to the partitions' mean insertion, estimates by the extraction rules, chains ordered by clock leaf
     - -154.9 ps / -9,351 ps (GR); -7.9 ps / -657 ps (ext.)
     - +12.7 ps FF (ext.)
     - 3 edges
     - 0
     - 783.54 x 643.95 um die; hold cells 1.27%
     - ``closure-p22-t17.rst``
   * - S32
     - 18:45 to 20:23 (stopped)
     - top (T15)
     - 96a6762
     - slack, electrical and clocks: slack 78 of 78 and electrical 25 of 25 pass; stopped before clocks ended, T15 being superseded
     - 0 ps worst, no end fails
     - \-
     - \-
     - \-
     - \-
     - ``closure-p22-t17.rst``
   * - T16
     - 19:02 to 19:18
     - top
     - 96a6762
     - T15 with no hold repair on global routes
     - -154.9 ps / -9,351 ps (GR); -8.9 ps / -423 ps (ext.)
     - +12.5 ps FF (ext.)
     - 3 edges
     - 0
     - hold cells 1.12%
     - ``closure-p22-t17.rst``
   * - T16e
     - 19:24 to 19:42
     - top
     - 96a6762
     - T16 with the routed ECO lists: 97 hold cells shrunk, two swapped to LVT (commit 25f5c7b)
     - 0.0 ps / 0 (ext.) in all four modes
     - +7.3 ps FF (ext.)
     - \-
     - 0
     - 14,631 um2 cells; hold cells 1.10%
     - ``closure-p22-t17.rst``
   * - F05
     - 19:43 to 19:55
     - top (T16e)
     - 96a6762
     - flat timing in every mode and corner, skew across the hierarchy
     - 0.0 ps in every mode at SS and FF
     - +19.5 ps SS, +7.0 ps FF (func)
     - \-
     - \-
     - spread 58.4 ps across levels, 29.3 ps in a partition
     - ``closure-p22-t17.rst``
   * - S33
     - 19:11 to 20:45 (stopped)
     - part (P22)
     - beaa069
     - whole run with ``--record``: 24 checks passed (among them slack, electrical, ir, clocks, rtl, equiv, bench, coverage), stopped before drc, gatesim and mutants when the port clocking script changed
     - 0 ps worst, no end fails
     - \-
     - \-
     - \-
     - \-
     - ``closure-p22-t17.rst``
   * - S34
     - 19:50 to 20:40 (stopped)
     - top (T16e)
     - 731fd34
     - whole run with ``--record``: rtl and equiv FAIL, 52 registers' next states differ (output port registers moved behind other clock gates); stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure-p22-t17.rst``
   * - T17
     - 20:27 to 21:05
     - top
     - 96a6762
     - port registers moved only behind their own clock gate (flow 1c5e0fb), built in ``build2``
     - -121.9 ps / -6,220 ps (GR); -13.4 ps / -1,369 ps (ext.)
     - +12.8 ps FF (ext.)
     - 3 edges
     - 0
     - \-
     - ``closure-p22-t17.rst``
   * - T17e
     - 21:05 to 21:19
     - top
     - 96a6762
     - T17 with its routed ECO lists (commit c84f0b5); routed netlist equivalent to the synthesized one; scan shift 32 of 32 chains
     - -3.1 ps / -3.1 ps (ext., func, capture, bist)
     - +5.0 ps FF (ext.)
     - \-
     - 0
     - 14,548 um2 cells; hold cells 1.11%; 78,753 cells placed
     - ``closure-p22-t17.rst``
   * - H01
     - 21:22 to 21:31
     - both (P22, T17e)
     - c84f0b5
     - ``make handoff`` (28 views) and ``make sim-handoff``: 12 of 12 runs, BIST from the TAP and APB, IDCODE and BYPASS on the routed netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/h01-handoff-t17e.txt``
   * - S35
     - 20:54 to 23:25
     - part (P22)
     - 1c5e0fb
     - whole run with ``--record``, read from ``build2``: SIGNOFF PASS, every check passed (drc, gatesim, mutants and levels among them), figures written to ``runs/signoff.csv``
     - +6.6 ps (SS), no end fails
     - +3.4 ps (FF)
     - \-
     - \-
     - IR 0.33% VDD, 0.43% VSS; die 34,909 um2
     - ``excerpts/s35-seaway_part.txt``
   * - S36
     - 21:20 to 22:25 (stopped)
     - top (T17e)
     - c84f0b5
     - whole run with ``--record``: slack FAIL on hold at FF (4 tone input ends, -3.9 ps worst, every mode); 17 other checks passed (rtl, equiv, lvs, electrical, bench, coverage, crossings, grid, power, macros among them); stopped
     - +13.9 ps (SS)
     - -3.9 ps (FF)
     - \-
     - \-
     - \-
     - ``excerpts/s36-seaway.txt``
   * - T17f
     - 22:22 to 22:27
     - top
     - 96a6762
     - T17 with the ECO list keeping 25 ps of hold (112 cells shrunk) and eco.txt (commit 1f2ba9d); routed netlist equivalent to the synthesized one
     - -8.1 ps / -140 ps (ext., tone inputs)
     - +12.8 ps FF (ext.)
     - \-
     - 0
     - 14,551 um2 cells; hold cells 1.14%; 78,753 cells placed
     - ``closure-p22-t17.rst``
   * - S37
     - 22:27 to 01:24
     - top (T17f)
     - 1f2ba9d
     - whole run with ``--record``, read from ``build2``: SIGNOFF FAIL, 27 checks passed (slack 78 of 78, ir, electrical, gatesim, mutants, lvs, rtl, equiv, goals among them); drc fails on 3 V2 spacing markers at u_part4's south-west corner, and levels finds no partition run on the partition's GDS
     - 0 ps worst, no end fails in any mode or corner
     - +10.1 ps (FF)
     - \-
     - \-
     - IR 1.57% VDD, 1.65% VSS; worst slew 314.4 ps; die 504,561 um2
     - ``excerpts/s37-seaway.txt``
   * - F06
     - 22:30 to 22:44
     - top (T17f)
     - 96a6762
     - flat timing in every mode and corner, skew across the hierarchy, scan shift of 32 chains
     - -4.1 ps / -4.1 ps (SS, func, capture, bist: tone_out_data[217]); 0 ps in shift and at FF
     - +15.5 ps SS, +12.1 ps FF
     - \-
     - \-
     - spread 58.1 ps across levels, 29.3 ps in a partition; hierarchy mean 800.8 ps, top 803.9 ps
     - ``closure-p22-t17.rst``
   * - P22
     - 03:44 to 03:49 (12-24)
     - part
     - 96a6762
     - P22 again from a clean build folder (commit 882e7ce): synthesis to GDS and views
     - -26.0 ps / -62.8 ps (GR, after repair), as P22
     - \-
     - \-
     - 0
     - 62.8% routed, 72,037 cells placed
     - ``top-t18-signoff.rst``
   * - T18
     - 03:46 to 04:20
     - top
     - 96a6762
     - T17's stages again (the same reports and names), then the routed ECO with the edge keep-out around the partitions (324 nets rerouted) and eco.txt's flat-timing upsizes (commits 2bb77a7, 6f56095)
     - -121.9 ps / -6,220 ps (GR); -8.1 ps / -139.6 ps (ext., tone inputs)
     - +17.0 ps (ext.)
     - \-
     - 0
     - 14,552 um2 cells; hold cells 1.14%; 78,753 cells placed
     - ``top-t18-signoff.rst``
   * - F07
     - 04:13 to 04:18
     - top (T18)
     - 96a6762
     - flat timing in every mode and corner, skew across the hierarchy
     - +4.4 ps (SS, func, capture, bist: tone_out_data[89]); 0 ps at lockup latches in shift and at FF
     - +16.0 ps SS, +12.1 ps FF
     - \-
     - \-
     - spread 56.3 ps across levels, 29.3 ps in a partition
     - ``top-t18-signoff.rst``
   * - S38
     - 03:50 to 04:54
     - part (P22)
     - 882e7ce
     - whole run with ``--release``: SIGNOFF PASS, 29 checks passed, record compared within 2% of S35's figures
     - +6.6 ps (SS), no end fails
     - +3.4 ps (FF)
     - \-
     - \-
     - IR 0.33% VDD, 0.43% VSS; die 34,909 um2
     - ``excerpts/s38-seaway_part.txt``
   * - H02
     - 04:25 to 04:30
     - both (P22, T18)
     - 23c4fa8
     - ``make handoff`` (28 views) and ``make sim-handoff``: 12 of 12 runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/h02-handoff-t18.txt``
   * - S39
     - 04:20 to 06:11
     - top (T18)
     - 23c4fa8
     - whole run with ``--release``: SIGNOFF FAIL on levels alone, since the run started while S38 was writing its report; drc passed on the windows where S37 had failed
     - 0 ps worst, no end fails
     - +10.4 ps (FF)
     - \-
     - \-
     - record compared within 2% of S37's figures
     - ``excerpts/s39-seaway.txt``
   * - T18b
     - 05:02 to 05:16
     - both
     - 96a6762
     - a second clean build of commit 7b0ad19 in another folder (``make part finish-part views-part finish-top``): DEF and netlists of both levels equal to P22's and T18's byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top-t18-signoff.rst``
   * - S40
     - 06:12 to 07:36
     - top (T18)
     - 7b0ad19
     - whole run with ``--release``, started after S38 had ended: SIGNOFF PASS, 30 checks passed (levels and drc among them), record compared within 2% of S37's figures
     - 0 ps worst, no end fails
     - +10.4 ps (FF)
     - \-
     - \-
     - IR 1.57% VDD, 1.65% VSS; worst slew 314.4 ps; die 504,561 um2
     - ``excerpts/s40-seaway.txt``
   * - S41
     - 07:37 to 08:22
     - top (T18)
     - 7b0ad19
     - ``--only drc --seed 2``: another draw of 1,027 of the die's 5,135 windows, drc PASS (SIGNOFF PARTIAL, as for any ``--only`` run)
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``excerpts/s41-seaway-drc-seed2.txt``
   * - S42
     - 09:12 to 11:20
     - top (T18)
     - 49b2143
     - whole run with ``--record`` on release 1.0, started after S38 had ended: SIGNOFF PASS, 29 checks passed (levels and drc among them), 18 figures written to ``runs/signoff.csv``
     - 0 ps worst, no end fails
     - +10.4 ps (FF)
     - \-
     - \-
     - IR 1.57% VDD, 1.65% VSS; worst slew 314.4 ps (``rebuffer1379/A``); die 504,561 um2
     - ``excerpts/s42-seaway.txt``
   * - P23
     - 09:17 to 09:23
     - part
     - e48bce4
     - synthesis to GDS and views in the ``r3-1`` worktree (commit 9d6bdfd)
     - -37.9 ps / -4,007 ps (GR); -7.8 ps / -16.2 ps (GR, after repair)
     - +2.0 ps (GR)
     - \-
     - 0
     - 63.0% routed, 72,748 cells placed, hold cells 1.17%
     - ``closure-r31-p23-t19.rst``
   * - T19
     - 09:24 to 10:24
     - top
     - e48bce4
     - top on P23's views; T18's routed ECO list no longer applied, and was derived again (commit fc5ad7e)
     - -141.2 ps / -6,462 ps (GR); +5.9 ps (ext., tone inputs)
     - +13.5 ps (ext., FF)
     - \-
     - 0
     - 14,452 um2 cells; hold cells 1.30%; 78,796 cells placed
     - ``closure-r31-p23-t19.rst``
   * - F08
     - 09:41 to 09:44
     - top (T19)
     - e48bce4
     - flat timing with an empty ECO list
     - -23.5 ps / -83.0 ps (SS, func: tone_out_data[119])
     - +24.4 ps SS, +11.4 ps FF
     - \-
     - \-
     - spread 59.0 ps across levels, 30.1 ps in a partition
     - ``closure-r31-p23-t19.rst``
   * - F09
     - 10:25 to 10:28
     - top (T19)
     - e48bce4
     - flat timing with the ECO list of fc5ad7e
     - +5.6 ps (SS: u_hub skid register); every output port over +15 ps
     - +25.9 ps SS, +11.4 ps FF
     - \-
     - \-
     - spread 59.3 ps across levels, 30.1 ps in a partition
     - ``closure-r31-p23-t19.rst``
   * - S43
     - 09:30 to 10:43
     - part (P23)
     - 9d6bdfd
     - whole run with ``--record``: SIGNOFF PASS, 28 checks passed, 16 figures written
     - +16.2 ps (SS, no latch), no end fails
     - +3.0 ps (FF)
     - \-
     - \-
     - IR 0.33% VDD, 0.39% VSS; the same five mutant survivors
     - ``excerpts/s43-seaway_part.txt``
   * - H03
     - 10:36 to 10:40
     - both (P23, T19)
     - fc5ad7e
     - scan flushes (4 and 32 chains), reset netlist check, flat skew, ``make handoff`` and ``make sim-handoff``: 12 of 12 runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure-r31-p23-t19.rst``
   * - S44
     - 10:44 to 12:36
     - top (T19)
     - fc5ad7e
     - whole run with ``--record``, started after S43: SIGNOFF FAIL on slack alone (one end), 28 checks passed, drc and levels among them; figures written although the run failed
     - -25.1 ps (SS, func, capture, bist: u_part5/cin_data[3]), 1 end
     - +11.2 ps (FF)
     - \-
     - \-
     - IR 1.57% VDD, 1.65% VSS; worst slew 312.2 ps (``rebuffer4052/A``)
     - ``excerpts/s44-seaway.txt``
   * - T19a
     - 14:34 to 14:36
     - top
     - e48bce4
     - T19 with ``rebuffer3227`` upsized in the routed ECO list
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``closure-r31-p23-t19.rst``
   * - F10
     - 14:37 to 14:43
     - top (T19a)
     - e48bce4
     - flat timing in every mode and corner, layout checks (10 of 10) and equivalence of the routed netlist
     - +4.0 ps (SS: u_hub skid register)
     - +24.6 ps SS, +11.4 ps FF
     - \-
     - \-
     - spread 58.9 ps across levels, 30.1 ps in a partition
     - ``closure-r31-p23-t19.rst``
   * - S45
     - 14:36 to 14:49
     - top (T19a)
     - 55ba2c5
     - ``--only slack,electrical``: both pass (SIGNOFF PARTIAL, as for any ``--only`` run)
     - +5.5 ps (SS, no latch), no end fails
     - +12.4 ps (FF)
     - \-
     - \-
     - worst slew 312.2 ps (``rebuffer4052/A``)
     - ``excerpts/s45-seaway-slack.txt``
   * - S46
     - 15:25 to 17:18
     - top (T19a)
     - 7c51fae
     - whole run with ``--record`` at 8 jobs, after S43's partition report: SIGNOFF PASS, 29 checks passed, 18 figures written; drc 1,027 of 5,135 windows, mutants 2 of 2 (control survivor 94 listed)
     - +5.5 ps (SS, no latch: ``tone_in_data[76]``), no end fails
     - +12.4 ps (FF)
     - \-
     - \-
     - worst slew 312.2 ps (``rebuffer4052/A``); IR 1.57% VDD, 1.65% VSS
     - ``excerpts/s46-seaway.txt``
   * - C02
     - 17:19 to 17:56
     - both
     - ba139bf
     - clean CI, ``env HOME= .ci/run`` in an empty build folder while a directed simulation ran beside it: all 9 steps pass in 2,179 s. Longest path: the layouts of both levels (0 to 731 s) and the top's routed checks at 4 jobs (731 to 2,179 s); the function groups end at 1,312 s, the RTL checks at 459 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - H04
     - 18:51 to 19:29
     - both (P23, T19a)
     - 44401be
     - clean build of both levels on a new machine (P23 routed by 19:00, T19a by 19:19), ``make handoff`` (14 views a level, 32 chains and 106,561 flops traced) and ``make sim-handoff``: 12 of 12 runs, each bad input failing its check
     - 0 ps (flow, SS)
     - +24.8 ps (flow)
     - \-
     - \-
     - \-
     - ``doc/integration.rst``, section 7.6

==============
3. Estimates
==============

Every figure of the top rests on the partition's abstract: its LEF and its
Liberty views, first from the placed partition (T01, T02), then from its
clock tree stage (T03 to T05) and then from the routed partition (T06 onward).
These figures are marked (E). The flat runs F01 and F02 time both netlists
with both SPEF files, but the memories inside the partitions are still timed
on their models.

The SRAM models of the kit (``fakeram_256x128``, ``fakeram7_64x256``,
``fakeram7_128x64``) have a typical view only. Every partition figure that
covers a path to or from a memory, and every memory clock lead, rests on that
view and is an estimate. The sign-off command says so in each slack report of
the partition. The worst paths named in this table are port and register
paths, which do not touch a memory.

=================
4. Ends of runs
=================

S30, the whole sign-off run of T13e with ``--record``, ended with SIGNOFF
PASS: 29 checks passed, and record wrote the top's figures to
``runs/signoff.csv`` in place of comparing them. Its drc took 2 h 7 min
at twelve jobs, and its mutant group caught 30 of 30 and 18 of 20 in control
logic on the bench of 8fbaa33.

S28, the whole sign-off run of T13e, ended with SIGNOFF FAIL on the record
check alone: ``runs/signoff.csv`` held no row of the top, which only a run
with ``--record`` writes. Its other 29 checks passed, drc on the 1,056
windows drawn (3 h 17 min at eight jobs, most of the run) and mutants 30 of
30. Its mutant group left four control mutants alive (16 of 20, at least 14
needed). The tap run of the bench now corrupts every macro and checks all 54
BIST flags, which catches two of them (S29). The reset value of
``bist_write`` in ``seaway_sram_64x256`` is seen by no port, because the
register is read only while ``bist_mode``, which shares its reset, is set.
A property check of the good against the changed memory collar, run once on
a scratch copy that the project does not keep, found no difference at the
macro pins, ``bist_fail`` or ``rdata``.
The early ``init_done`` of one partition (``u_part2``) only moves the
increments of ``OBS_DROPPED`` by up to five cycles, since ``tone_in_ready``
waits for every partition. Both are left as survivors.

S25, the whole sign-off run of T13, was stopped at 04:33 during drc and
mutants. By then 24 checks had passed, among them slack in every mode and
corner (no end fails, hold +9.3 ps at FF), ir (1.61% on VDD and 1.59% on VSS
against 1.9%), gatesim (24 of 24), lvs, routing, equiv, rtl, coverage,
crossings, clocks, sdc, constrained and exceptions. It failed electrical on
one pin (``rebuffer10705/A``, 346 ps of slew against 320 ps at SS), which the
routed ECO of T13e mends (S26). drc, mutants, levels and record had not
ended. S27 ran drc and levels alone on T13e and passed both, so every check
of the top has passed on T13 or T13e, but not in one whole run.

S18, the whole sign-off run of P21, ended with SIGNOFF FAIL, but every
check that it judged passed: gatesim passed 24 of 24 runs (rls_long took up
to 1,627 s of the doubled time-out of 40 minutes), mutants caught 26 of 30
(86.7%, control 19 of 20), coverage reached 98.4% of lines and 97.5% of
branches, and ir read 0.33% on VDD and VSS. It failed gatesim, mutants and
record only because ``signoff/pending`` still listed them, and a row under
which nothing fails must be removed. It wrote ``runs/signoff.csv``. S20
repeated the run without those rows and ended with SIGNOFF PASS: 27 checks
passed, among them gatesim (24 of 24), mutants (26 of 30, 86.7%), drc, lvs,
ir, slack and power, and its figures equal those of S18.

S19, on T12, passed slack in every mode and corner (worst setup +3.0 ps in
``func`` at SS, from ``tone_out_ready``), electrical, clocks, sdc,
constrained, exceptions, corners, parasitics, routing, power, equiv, rtl and
coverage. Its levels check stayed open, as listed. It failed ir (2.19% on VDD at ``u_part1`` and 2.38% on VSS at
``u_part3`` against 1.9%), and slack only on the stale row
``seaway:slack``, which is removed. S21 caught 30 of 30 mutants of the
current RTL at the top, S22 passed lvs on T12, and S23 passed every gate-level
run of the top's synthesized netlist but timed out on rls_long of its final
netlist, after which the remaining runs were skipped. Both configurations
now double every time-out.


S11, the whole sign-off run of P17, ended with SIGNOFF FAIL: 24 checks
passed, among them slack (72 of 72 items), electrical, drc, lvs, equiv,
crossings, sdc, power and routing. It failed ir (VDD 0.663% and VSS 0.531%
of the supply against 0.5%, worst at a memory clock buffer near (58.3,
141.2) um), gatesim (the BIST fault run found no fail flag, since the SRAM
models did not match the fault plusarg in the flattened netlist's escaped
names), mutants (21 of 30 caught, run with a bench older than 0c86d38) and
record (no ``runs/signoff.csv`` yet).

S10, the whole sign-off run of T07, had not ended when its machine was shut
down. By then it had passed lock, size, placement, grid, macros, bench,
coverage, gatesim (24 of 24), routing, parasitics, corners and clocks, and
failed design (the partition not yet listed among the macros), structure
(11 lockup latches not allowed), lvs (the partition's GDS against its
clipped LEF), crossings and sdc (entries missing from the configuration),
equiv and rtl (the top's scan not declared as inserted), electrical (one
pin at 328 ps of transition against 320 ps), slack (-40.1 ps in func and
-44.2 ps in bist, both on paths that 6fc9c80 registers) and constrained
(shift crossings between clk and pclk or tck left unbounded). power and ir
stopped with a configuration error (the memories, not the partition, named
under macro_mw).

The top was rebuilt four times in its build folder between 05:40 and 06:38.
Two of those rebuilds left no figures and are not listed, and T09 was
stopped in its route stage. The function groups of the sign-off command
(bench, gate simulation, coverage, mutants) have been run on the RTL and are
not layout runs, so they are not listed here.

4.1 Survivors of the partition's mutant group
---------------------------------------------

The mutant group of S35 left the five survivors that its excerpt lists. Each
is kept as a patch to the RTL in ``tests/cases/mutantNN/``, and each passed
the committed bench again on the run that exercises it (rls, peak or
workload). Four are now caught by checks of their own and one is proved to
change nothing. The checks read inside the design or drive the ingress
alone, which the sign-off bench may not, so they stand beside it in
``tests/sim/`` and are run by ``tools/sim_monitors.sh``. Nothing that the
sign-off command reads was changed, and ``--only design,bench`` still passes
(15 of 15 bench items). The sign-off's own mutant group will therefore still
list these five.

The survivors, the check or proof that answers each, and its result on the RTL
and on the survivor's patch are listed in the following table. The RTL
column covers the 12 runs of the bench with both monitors bound in, or the
ingress testbench.

========  ===============================  ================================  ==================  ===========================
Survivor  Mutant                           Check or proof                    RTL                 Patch
========  ===============================  ================================  ==================  ===========================
13        ``u_divider.done`` inverted      RLS monitor, reciprocal flag      12 runs pass        rls fails at cycle 2940
17        ``after_pop[1]`` stuck at 0 in   ``after_pop[1]`` never set        proved in 0.1 s     probe stream fails, step 5
          the state stream's count         (``stream_count.sby``)
22        ``bypass_data`` never loaded     ingress testbench                 976 reads pass      211 of 976 reads fail
23        E results also load              RLS monitor, assembly register    12 runs pass        rls fails at cycle 3491
          ``assembly[0]``
108       ``tone_done`` inverted           tone-done monitor                 12 runs pass        workload fails at cycle 108
========  ===============================  ================================  ==================  ===========================

Survivor 13 keeps ``reciprocal_valid`` set from the first cycle after reset,
so E no longer waits for the reciprocal. E issues its beats at the rate of
the one-word state stream, and in every run its last beat came 34 or more
cycles after the division ended (rls, after 26 normalizing shifts of a
floored denominator), so K always read the final reciprocal. The RLS monitor
fails a ``reciprocal_valid`` that is set while the denominator is captured,
normalized or divided::

    ERROR: tests/sim/seaway_rls_monitor.sv:42: RLS seaway_tb.dut.u_part1.u_rls.u_sequencer.u_rls_monitor: reciprocal_valid set at cycle 2940 while the reciprocal is still being formed

Survivor 17 could act only if the state stream popped while empty. The
stream holds one word and asks for a read only while it holds none and has
none in flight. It is popped by a beat whose step waits for ``state_valid``,
or by the coefficient write, whose register is loaded only from a valid word
while no beat pops. The property that ``after_pop[1]`` stays 0 was proved on
the sequencer with every input free, from any power-up state and one cycle
of reset, by SymbiYosys with ABC's PDR. The same property on the two-word
probe stream fails at step 5, which shows that the check can fail. The
equivalence checker gave no answer on this module (Tools, section 6)::

    [build/proof17_state] engine_0: Property proved.  Time =     0.10 sec
    [build/proof17_probe] summary:   failed assertion seaway_rls_sequencer._witness_.check_321 at stream_count_check.sv:26.7-26.30 step 5

Survivor 22 matters only when a stage-1 step finds its word at the head of
the write FIFO. Through the scheduler this does not happen: stage 1 reads
the words in the order of their arrival, at most every second cycle, and the
cycle before each step has no read and writes the oldest waiting word, so
the word that a step names is always written already. A probe in every ingress,
used for this count and not kept, found no bypass in 178,615 stage-1 steps
of ten bench runs. The
ingress testbench names the word at the FIFO head in 211 of its 976 steps,
and every one of them fails on the patch::

    ERROR: tests/sim/seaway_ingress_tb.sv:156: INGRESS bypass read of 02 gave xxxxxxxxxxxxxxxx, expected 70558548b6312508 (cycle 16)
    CHECK tone words                 976 checked   211 failed

Survivor 23 is the item match of CODE_U, CODE_K and CODE_V held at 1 in the
logic of ``assembly[0]``, where a P result keeps its priority, so an E
result also loads its rounded word there. The K results rewrite the whole
word before any scratch write reads it. The other reading of the sign-off's
line, the match of the ``if`` inside that item, leaves ``assembly[0]`` without
U, K and V results and fails rls at once, so it is not the survivor. The RLS
monitor fails an E result that changes the assembly register::

    ERROR: tests/sim/seaway_rls_monitor.sv:62: RLS seaway_tb.dut.u_part1.u_rls.u_sequencer.u_rls_monitor: an E result changed the assembly register at cycle 3491

Survivor 108 inverts the ``tone_done`` flag. ``evt_tone_done`` is a port of
the partition that the top leaves unread, and the bench checks no partition
port. The tone-done monitor requires the pulse with the 16th beat of every
tone on ``tout`` and in no other cycle::

    ERROR: tests/sim/seaway_tone_done_monitor.sv:34: TONE DONE seaway_tb.dut.u_part0.u_tone_done_monitor: evt_tone_done is 1 at cycle 108 with tout idle

The bypass of the specification's section 6.3 is reachable at the ingress
but not through the scheduler, so the partition never uses it. The RTL is
left as it is. A proof that the bypass never fires under the link's rules
(16 consecutive words, starts 32 cycles apart, eight credits) was tried on
the ingress and scheduler and had not finished after 15 minutes. The
monitors are not run in CI, and the sign-off's mutant group was not run
again.
