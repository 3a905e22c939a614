.. ----------------------------------------------------------------------------
.. closure-p22-t17.rst  Outline at 63%, balanced tree and hold cells
.. ----------------------------------------------------------------------------

###########################################
Closure at the 63% outline: P22 and T17e
###########################################

=========
1. Runs
=========

All runs were made on 2026-12-23 in the main build folder at 8 threads, from
the RTL of commit 96a6762. P22 is the partition on the outline that the
measured allowance gives, and T15, T16 and T16e are tops on P22's views.
Each partition layout was built four times while the output port registers'
clocking was set up (P22a to P22d, 17:44 to 18:25), and P22d was rebuilt
from its floorplan at 18:53, after a run at four threads had changed its
first stages, with the same routed files. P22 below is P22d.

============  ==============  ================================================================
Run           Time            Content
============  ==============  ================================================================
P22           18:17 to 18:25  partition, side 186.84 um, output port registers clocked ahead
T15           18:29 to 18:45  top on P22, tree balanced to the partitions' mean insertion,
                              chains ordered by clock leaf, extraction rules in the estimates
T16           19:02 to 19:18  T15 with no hold repair on global routes
T16e          19:24 to 19:42  T16 with the routed ECO lists (97 hold cells shrunk, 2 swapped)
F05           19:43 to 19:55  flat timing of T16e in every mode and corner, skew across levels
T17           20:27 to 21:05  T16 with output port registers moved only behind their own clock
                              gate, built in a second build folder (``build2``)
T17e          21:05 to 21:19  T17 with its routed ECO lists (175 hold cells shrunk, 6 swapped)
T17f          22:22 to 22:27  T17 with 112 hold cells shrunk (25 ps of hold kept) and 6 swapped
============  ==============  ================================================================

T17 was built in a copy of the build folder with a worktree of the same
commit, because the partition's whole run S33 was reading the main folder.
Its partition stages were redone there, as the port clocking script had
changed, and gave P22's netlist, DEF, SPEF and views again, byte for byte.

==============================
2. Partition at 63%
==============================

The floorplan's allowance for tree, hold and repair cells was 12%, and P21
stood at 61.5% on a 189 um side. The allowance is now the growth that P21
measured, 7.3%, which gives a side of 186.84 um. The layout check's
tolerance went from 4 points to 0.5, and P21's routed DEF fails it:

.. code-block:: text

   FAIL utilization     61.5% (cells 10954 + macros 11009 um2 over core 35721 um2) against 63.0% +/- 0.5

At the smaller side the output ports lost setup, because their launching
registers sit on the latest leaves of the tree (``cup_data[21]`` at 336 ps
against a reference 18 ps earlier, -20.6 ps in P22a). The tree stage now
moves every register that drives an output port through buffers and lags a
target 10 ps ahead of the mean onto a nearby tree net (125 late, 24 moved
in P22). The sign-off command's slack and electrical checks passed P22 (run
in folder ``signoff-p22d``, 18:29 to 18:50, hold +3.4 ps). The flow's own
report reads -16.8 ps on input ports, with the 8 ps port margin that
sign-off does not apply.

The following table compares the two layouts. Slack is the flow's, at SS,
with its 8 ps port margin.

=================================  ===================  ===================
Figure                             P21 (189 um)         P22 (186.84 um)
=================================  ===================  ===================
die area                           35,721 um2           34,909 um2
utilization, placed                60.7%                62.0%
utilization, routed                61.5%                62.8%
setup at global route              -37.9 / -1,624 ps    -28.1 / -363 ps
setup after repair on GR           -10.5 / -35.8 ps     -26.0 / -62.8 ps
setup, extracted                   -5.3 / -5.3 ps       -16.8 / -2,480 ps
hold, extracted, FF                +1.3 ps              +6.7 ps
overflow after global route        1 edge               2 edges
router markers                     0                    0
hold cells                         1.1%                 1.18%
register clock spread, SS          20.5 ps              29.3 ps (flat, F05)
=================================  ===================  ===================

The partition's static drop is read by its whole run (section 6).

==============================
3. Clock tree of the top
==============================

F04 missed setup on two output ports because flat timing took the port
budgets' reference from every register and the partitions' means lay
between 788.7 and 834.3 ps. The cause was the estimate the balance worked
on: with the kit's per-layer values, the placed top of T13e put the
partitions' pin arrivals 20 to 57 ps later than its extracted layout, the
farthest partition most. The layout tool's estimates follow the kit's
extraction rules once they are read, and with them the same layout read
within 4 to 15 ps:

.. code-block:: text

   pins of u_part0 to u_part5, u_hub.ready_q (ps, SS, midway)
   layer values:  546.0 536.1 533.1 537.6 540.5 536.5 875.8
   rules:         530.6 513.3 500.3 495.6 519.7 510.3 828.9
   extracted:     526.5 502.1 486.3 480.9 511.1 498.0 823.9

The trunk is now balanced with each partition's mean register insertion,
which its views write beside the Liberty file (302.5 ps at SS, where the
view's latest tree path gives 328), and the top's output port registers are
clocked 10 ps ahead of the mean (267 late, 53 moved). F05 reads:

.. code-block:: text

   level         flops  earliest      mean    latest    spread
   top           23632     784.3     801.0     836.0      51.7
   u_part0       13779     800.6     813.1     829.9      29.3
   u_part3       13779     777.5     790.1     806.8      29.3
   hierarchy    106306     777.5     800.3     836.0      58.4

The hierarchy's mean lies 0.7 ps from the top's, so the reference of flat
timing and of sign-off coincide. Flat timing passes setup and hold at SS and
FF in ``func``, ``shift``, ``capture`` and ``bist`` (setup 0.0 ps, hold
+19.5 ps at SS and +7.0 ps at FF in ``func``).

==============================
4. Hold buffers of the top
==============================

``scripts/hold_classes.py`` follows each hold buffer to the pins it feeds.
In T13e, 12,953 of its 15,849 hold buffers fed scan inputs: the chains,
stitched by place, changed leaf of the clock tree at 15,577 hops, and each
such hop needs hold delay in shift against the derated skew of the two
branches. After the tree, each clock's stretch of a chain now visits its
flops leaf by leaf, with the stretch's ends kept. The hops between leaves
fell to 1,883.

=================================  ===================  ===================
Hold buffers feeding               T13e                 T16e
=================================  ===================  ===================
scan inputs                        12,953               770
tone input skid                    1,608                566
observation queue                  246                  265
collector beat buffer              481                  235
all                                15,849               2,124
share of the top's cell area       6.53%                1.10%
=================================  ===================  ===================

==============================
5. Margin at global route
==============================

T16's global route read -154.9 ps and -9,351 ps before repair. The
failing ends at global route, by class (from a global route of T16's tree
stage with the same settings, -144.7 ps):

==========================================  ====  =========  ===========
Class                                       Ends  Worst      Total
==========================================  ====  =========  ===========
APB to register read data (max delay)       33    -144.7 ps  -3,093 ps
APB to setting registers (max delay)        111   -77.5 ps   -5,234 ps
partition inputs ``cup_``, ``cin_``         5     -11.3 ps   -34 ps
==========================================  ====  =========  ===========

Every large class is a request path from the APB bridge's registers into
the core's register file, timed by ``set_max_delay`` of one core period: an
address decode of four to six RVT gates with nets of 25 to 28 loads, which
the estimates of placement price lower than global routes do. Repair on
global routes left -49.9 ps on 102 ends, and the repair on extracted wires
closed them (setup 0.000, hold +10.9 ps). The cause was not fixed in this
closure: synthesis maps the decode for area, since the paths have no clock
in common, and the routed repair remains more than a finishing step there.

The tone input paths had a second cause. Hold repair on the tree stage gave
them about 30 ps more hold delay at FF than extraction needs (hold +32.4 ps
at FF, setup -8.9 ps at SS in T16). ``make eco-hold-list`` wrote 97 shrinks
of those hold cells from T16's paths at both corners, and eco.txt swaps two
RVT hold cells on ``tone_out_ready``'s path to LVT. T16e meets setup in all
four modes at SS and hold at FF (+7.3 ps) in the flow's reports.

==============================
6. A functional fault of T16e
==============================

S34, the whole run of T16e, failed its ``rtl`` and ``equiv`` checks:

.. code-block:: text

   fail registers: 52 of 23911 registers' next states differ from the RTL:
   u_collector.tone_out_data[132], u_collector.tone_out_data[142], ... and 47 more

The port clocking of section 3 had moved output port registers onto tree
nets behind other clock gates, so that they loaded on another unit's enable.
A register now goes only to a net whose first driver that is not a buffer is
its own net's (commit 1c5e0fb), which left 8 of the top's 267 late output
registers with a net to move to, and T17 was built again from the tree
stage. The project's own equivalence of the routed and the synthesized
netlist (``make equiv-top-final``) would have found the fault in seconds, and
was not run on T16e before the sign-off run. It passes on T17e.

==============================
7. T17e
==============================

T17's global route read -121.9 ps and -6,220 ps before repair, and the
repair on extracted wires closed setup in its own session (0.000 ps, hold
+12.8 ps). Extracted and read one corner at a time, T17 missed setup by
13.4 ps on the tone input paths. ``make eco-hold-list`` shrank 175 hold
cells on 321 ends, and eco.txt swaps six RVT hold cells for LVT ones on
four ends that still missed, each with 25 to 38 ps of hold at FF. The
flow's reports of T17e leave -3.1 ps at SS on ``u_hub.ready_q`` in
``func``, ``capture`` and ``bist`` and hold +5.0 ps at FF. Hold cells take
1.11% of the top's cell area.

==============================
8. Hold at sign-off and T17f
==============================

S36, the whole run of T17e, failed hold at FF on four tone input ends, in
every mode:

.. code-block:: text

   fail hold/func/FF: -0.003861 ns (at least 0), tone_in_data[46] to
   u_hub.g_skid[1].data[46]$_DFF_P_/D; 4 of 49494 endpoints miss

The ECO list had kept 10 ps of hold by the layout's own timing, which on
these paths reads hold at FF up to 14 ps above the sign-off command and
setup at SS 60 to 95 ps below it (the same ends had +65 to +95 ps of setup
in S36). The list now keeps 25 ps (commit 1f2ba9d) and shrinks 112 hold
cells in place of 175. The layout's reports of T17f read -8.1 ps of setup
at SS on tone input paths, which the sign-off command read with margin in
S36, and +12.8 ps of hold at FF; its routed netlist is equivalent to the
synthesized one.

==============================
9. Sign-off
==============================

The whole runs are recorded in the run table: S35 for the partition P22
and S37 for the top T17f.
