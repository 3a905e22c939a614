.. ----------------------------------------------------------------------------
.. top-t18-signoff.rst  Edge keep-out, flat ECO and sign-off of T18
.. ----------------------------------------------------------------------------

#############################################
Top T18: edge keep-out, flat ECO and sign-off
#############################################

=========
1. Runs
=========

All runs were made on 2026-12-24 on a machine that started from a clean
checkout of commit 882e7ce with an empty build folder, at 8 threads, from
the RTL of commit 96a6762. The partition was built again from synthesis and
gave P22 once more: its global route and repair read -26.0 ps and -62.8 ps,
its layout checks give 62.8% routed utilization, 72,037 cells and 1.18% hold
cells, as in the record of the 63% outline. The top was built up to its
routed database, and its routed ECO stage was then changed twice (sections
2 and 3). That gave T18.

============  ==============  ================================================================
Run           Time            Content
============  ==============  ================================================================
P22           03:44 to 03:49  partition from a clean build folder, the same figures as P22
T18           03:46 to 04:20  top on P22's views; T17's stages, and the routed ECO with the
                              edge keep-out and the flat-timing upsizes (commits 2bb77a7,
                              6f56095)
F07           04:13 to 04:18  flat timing of T18 in every mode and corner, skew across levels
S38           03:50 to 04:54  whole run of the partition with ``--release``
H02           04:25 to 04:30  hand-off views and routed-netlist simulations on P22 and T18
S39           04:20 to 06:11  whole run of the top with ``--release``, started during S38
T18b          05:02 to 05:16  a second clean build of commit 7b0ad19 in another folder
S40           06:12 to 07:36  whole run of the top with ``--release``, started after S38
S41           07:37 to 08:22  drc of the top alone with a second draw of windows
============  ==============  ================================================================

Each stage of T18 before its routed ECO stage gave T17's figures again
(global route -121.9 ps and -6,220 ps, the same instance names). The ECO
stage was run three times on the same routed database, and its DEF was the
same each time after the keep-out was in place.

==================================
2. Vias at the partitions' edges
==================================

S37 failed drc on three markers at the south-west corner of ``u_part4``:

.. code-block:: text

   fail rule/V2.S.1: 1 of 'Min. spacing between V2 instances on parallel M3 tracks,
     if they are not aligned with each other : 27nm' at (36.59, 258.25) in seaway
   fail rule/V2.S.2: 2 of 'Min. corner-to-corner spacing between two V2 instances ...
     : 23nm' at (36.57, 258.25) in seaway, (36.60, 258.25) in seaway

``u_part4`` stands at (36.288, 258.27) um. The partition's first M5 stripe
lies 0.24 to 0.36 um from its west edge, and the grid drops a via stack from
every M5 stripe to the M2 rails, the bottom rail on the partition's south
edge among them. That rail and its V2, V3 and V4 cuts are centred on the
outline and stand half their width outside it. The abstract is cut back to
the outline, so the top's router does not see them, and it placed its own
V2 on a net running along the edge 20 nm below the partition. Every stripe
has such a stack on both rail edges, so the same can happen along any
partition's south or north edge. The drc check reads a fifth of the die's
windows and found this one.

The routed ECO stage now lays a ring of obstructions 0.1 um wide outside
each partition on M2, V2, M3, V3 and V4, below the pin layers M4 and M5.
Every top net with a shape on those layers within 0.15 um of an edge loses
its wires and is routed again, and the stage stops if a shape is left inside
the ring. The same scan of the database before the ECO is the bad input:

.. code-block:: text

   eco: 90 edge keep-out obstructions on M2 V2 M3 V3 V4, 0.1 um wide
   eco: 140 top nets have a shape in the edge keep-out before the ECO
   eco: 324 top nets have a shape within 0.15 um of a partition's edge and are routed again
   eco: no top net has a shape in the edge keep-out

The router's report after the ECO holds no marker, and the ECO's detailed
route took 4 s.

==============================
3. Flat timing
==============================

F06 on T17f missed setup at SS by 4.1 ps on ``tone_out_data[217]`` in
``func``, ``capture`` and ``bist``. Its launching register sits behind a
clock gate whose branch has no earlier net to move it to, and its path runs
through two BUFx2 and an HB1xp67 port buffer with 128.7 ps of hold at FF.
The routed ECO list ``flow/seaway/eco.txt`` now makes these BUFx4f, BUFx6f
and BUFx4f, and treats the paths of ``tone_out_data[177]`` and
``tone_out_data[219]`` alike. F07 reads T18 as follows.

==============================  =============================  ============================
Figure (flat, both netlists)    F06 (T17f)                     F07 (T18)
==============================  =============================  ============================
setup at SS, ``func``           -4.1 ps, tone_out_data[217]    +4.4 ps, tone_out_data[89]
setup at SS, ``shift``          0 ps                           0 ps (lockup latches)
setup at FF, every mode         0 ps                           0 ps (lockup latches)
hold at SS                      +15.5 ps                       +16.0 ps
hold at FF                      +12.1 ps                       +12.1 ps
spread across the hierarchy     58.1 ps                        56.3 ps
spread in a partition           29.3 ps                        29.3 ps
==============================  =============================  ============================

Setup in ``capture`` and ``bist`` equals ``func`` at SS. The worst setup
ends other than lockup latches at FF are ``u_hub.ready_q`` with +166.6 ps.
The skew check reads:

.. code-block:: text

   PASS skew clk      56.3 ps over 106306 flip-flops against 120 ps, parasitics extracted
   level         flops  earliest      mean    latest    spread
   top           23632     786.9     803.7     838.0      51.1
   hierarchy    106306     781.6     801.7     838.0      56.3

Some of the 324 rerouted nets are clock nets, which moved the top's latest
register arrival and the hierarchy's spread by a few picoseconds.

==============================
4. Levels
==============================

S37 and S39 both failed levels in no time at all:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail seaway_part: no run of its own has judged this GDS; see 'signoff help levels'

The check looks for the partition's run in ``build/signoff/seaway_part``,
and S38's report there lists the partition's GDS, DEF, netlist, constraints
and RTL with their hashes, every one of which still matched after S39. Runs
of the top with ``--only levels`` passed before and after S39 (15 to 18 s):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 18 s
   item seaway_part: build/signoff/seaway_part/report.json says PASS

S37 had been started at 22:27 while S35 ran until 23:25, and S39 at 04:20
while S38 ran until 04:54. A run empties its folder when it starts, so the
partition's report did not exist when each top run began, and the levels
item was settled then. S40 was started once S38 had ended (section 5). The
order is now the one ``make signoff`` keeps: the partition's whole run
ends before the top's begins.

The GDS writer puts the write time into each file, so the partition's GDS
from the second clean build differs from the signed-off one in its header
alone. A GDS streamed again after the partition's run therefore needs that
run again before the top's.

==============================
5. Sign-off
==============================

Both levels passed their whole runs with ``--release``, which compares the
figures with ``runs/signoff.csv`` (S35's for the partition, S37's for the
top) and allows no open item:

.. code-block:: text

   S38  SIGNOFF PASS seaway_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S40  PASS  drc          3 of 3 items passed, 4970 s
        PASS  levels       1 of 1 items passed, 0 s
        PASS  record       20 of 20 items passed, 0 s
        SIGNOFF PASS seaway: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of both runs are listed in the following table.

==============================  ====================  ====================
Figure                          S38 (P22)             S40 (T18)
==============================  ====================  ====================
setup at SS, every mode         no end fails          no end fails
hold, worst corner              +3.4 ps (FF)          +10.4 ps (FF)
static IR drop, VDD and VSS     0.33%, 0.43%          1.57%, 1.65%
worst pin slew                  not examined          314.4 ps against 320
die area                        34,909 um2            504,561 um2
cell area                       10,898 um2            14,552 um2
wire length                     695,740 um            1,229,500 um
drc windows                     73 of 361             1,027 of 5,135
==============================  ====================  ====================

S39 had passed the same 29 checks as S40 before its levels check failed,
drc on the windows where S37 had failed among them. No top run was made
with ``--record`` on T18, since a release run cannot record; the record
check compared S40 with S37's figures (T17f) and passed.

The drc check reads a fifth of the die's windows with its default draw.
S41 ran drc alone with a second draw (``--seed 2``, 07:37 to 08:22) on T18,
and it passed as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2684 s
           note: the deck ran on 1027 of the die's 5135 windows; --seed draws others

