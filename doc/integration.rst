.. ----------------------------------------------------------------------------
.. integration.rst  Hand-off views and procedures for chip integration
.. ----------------------------------------------------------------------------

##############################
Seaway-SIC chip integration
##############################

==========
1. Block
==========

Seaway-SIC (top module ``seaway``) is delivered as one hard block for each
100 MHz carrier. It contains six hardened partitions (``seaway_part``,
instances ``u_part0`` to ``u_part5``) and 54 SRAMs, 510,975 placed
standard cells in all, in ASAP7 at 1.2 GHz. Its function, floorplan and clocking
are specified in the Seaway-SIC specification, and its ports and registers in
the Seaway-SIC interface specification.

===================
2. Hand-off views
===================

2.1 Views and sources
---------------------

``make handoff`` builds the views of both levels into ``build/seaway/handoff``
and ``build/seaway_part/handoff`` (``make handoff-top`` and ``make
handoff-part`` build one level). The views are read from the finish outputs
of the routed and repaired layouts alone (the ``5_finish.odb`` database and
the ``final/`` folder of each level, with the layout's chain reports), so an
earlier stage is never rebuilt. Each target fails when an input or a view is
missing or empty. The views are never committed. The files of the top are
listed in the following table, and the partition has the same set under the
name ``seaway_part``.

==============================  ==============================================  ====================================
File                            Content                                         Built from
==============================  ==============================================  ====================================
``seaway.gds``                  the top with the six partitions merged          ``final/seaway.gds`` of the finish
                                                                                stage, checked cell by cell
``seaway.lef``                  abstract of the L-shaped block                  ``5_finish.odb``
``seaway_part.lef``             the partition as the top reads it, cut back to  ``5_finish.odb`` of the partition,
(partition folder)              its outline                                     in the SS session
``seaway_ss.lib`` and so on     timing model at SS, FF and TT, ``func`` mode    ``5_finish.odb`` with the SPEF of
                                                                                the same corner
``seaway.v``                    routed, scan-stitched netlist of the top and    ``final/seaway.v`` and
                                the partition module in one file                ``final/seaway_part.v``
``seaway_ss.spef`` and so on    parasitics, one file a corner                   ``final/seaway.spef``
``seaway_func.sdc`` and so on   constraints in ``func``, ``shift``,             ``constraints/seaway.sdc`` with the
                                ``capture`` and ``bist``                        mode selected, on ``5_finish.odb``
``seaway_scan_chains.txt``      the 32 chains (section 6)                       the chain reports, traced through
                                                                                both routed netlists
==============================  ==============================================  ====================================

2.2 Layout and abstracts
------------------------

The GDS of the top contains the six partitions by reference, and each
partition contains its nine memories. The kit has no layout for the memories,
so they stay empty cells with no shapes at all. Their outline and pins are
given only by the kit's memory LEF files, which the chip must read with the
block. The build checks that ``seaway`` is the only top cell, that
``seaway_part`` has content and that no cell other than the three memory
masters is empty.

The top's abstract has the 820 signal pins of the block, the ``VDD`` and
``VSS`` pins with all their straps on M8 and M9, and a routing blockage on M1
to M7. The blockage covers the L exactly, in two rectangles, so the notch
stays open to the chip. LEF has no L-shaped outline, so ``SIZE`` gives the
bounding box. The chip routes no signal over the block.

2.3 Timing views
----------------

Each Liberty file is written by a session of its own in which only that
corner's cell libraries are loaded, because with several corners in one
session every view takes the slow corner's clock-to-output. The corners are
listed in the following table.

======  ================  ==============================================
Corner  Conditions        Cell libraries
======  ================  ==============================================
SS      0.63 V, 100 C     ``*_SS_nldm``, RVT and LVT
FF      0.77 V, 0 C       ``*_FF_nldm``, RVT and LVT
TT      0.70 V, 25 C      ``*_TT_nldm``, RVT and LVT
======  ================  ==============================================

The views are written in ``func`` mode from copies of the constraints without
``set_driving_cell``, because the timing model would otherwise count the input
driver into every arc. The top's view at a corner reads the partition's view
of the same corner. The timer warns that the model leaves out exceptions with
``-through`` or ``-to`` (the false setup paths to ``scan_out`` and the hold
exceptions of the clock crossings), so the model is tighter than the block's
own constraints on those paths.

The arcs count from the block's clock ports, so they include the clock
tree inside the block. Each view also gives that insertion delay from
``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the
port budgets of section 9.2 of the Seaway-SIC specification hold only when the
chip's tree delivers the clock at the block's registers. The figures of the
``clk`` pin, read from the views of T23g at zero input slew, are listed in the
following table.

======  ==============  =================  =================
Corner  Minimum period  Clock tree, least  Clock tree, most
======  ==============  =================  =================
SS      825.4 ps        666 ps             812 ps
FF      479.2 ps        371 ps             467 ps
TT      582.0 ps        486 ps             584 ps
======  ==============  =================  =================

The least insertion is that of the memories' clock pins, which run about
50 ps early by design (section 6.4 of the specification).

The kit has one set of extraction rules (``rcx_patterns.rules``) with no
corners in it, so the block is extracted once at nominal RC. The three SPEF
files of a level are the same extraction, and the line after the header of
each says so. Only the cell libraries change with the corner.

2.4 Estimates
-------------

The memories have a typical Liberty view only, at 0.7 V and 25 C. The
following figures rest on it and are estimates:

* every arc of the SS and FF views that passes through a memory, which the
  partition's constraints derate by 10% each way in place of a corner model;
* the partition's memory read and hold paths, and the top's ports that they
  reach;
* the block's power of 582 mW at TT on the workload (section 4).

The BIST results and cycle counts of section 7 are functional and do not
depend on the memories' timing.

======================
3. Outline and pins
======================

3.1 Outline
-----------

The outline is an L around the uplink front-end, with the notch at the
north-east corner taking 70% of the width and 60% of the height, and the
origin at the south-west corner. Its size follows from the partition's side
by the rule of section 8.2 of the Seaway-SIC specification.

The routed top (layout T23g) measures 783.54 x 643.95 um, a bounding box of
504,561 um2, and the notch corner stands at (235.062, 257.580) um, so the
notch measures 548.478 x 386.370 um (70.0% x 60.0%). The six partitions of
186.84 um stand in the south row at x = 0, 198.72, 397.44 and 596.16 um
(mirrored about x, ports facing north) and in the west arm at
(36.288, 258.27) and (36.288, 457.11) um. ``seaway.lef`` of ``make handoff``
gives the outline and every pin's shape; 422 pins stand on the west edge,
264 on the east edge of the south arm and 134 on the notch edges.

The top routes signals on M2 to M7, with M7 vertical over the partitions, and
carries its power mesh on M8 and M9.

3.2 Pin sides
-------------

The pins are placed by interface as listed in the following table.

=====================================  =========================================================
Interface                              Edge
=====================================  =========================================================
tone input, APB, TAP, scan,            west edge, at the hub (south-west)
``test_mode``, ``clk``, resets
tone output                            east edge of the south arm, at the spine
observations                           notch edges, near the notch corner
=====================================  =========================================================

The tone buses are 256 bits wide each way. The latency budget leaves no
cycle for chip-level wiring, so the sender's and receiver's registers must
sit next to these pins and meet the port delays of section 5.

=============
4. Power
=============

The block takes VDD and VSS from bumps on a 50 um pitch in x and y for each
rail, the two rails offset by 25 um. Each bump lands on a 16 um square pad on
M9. Over the L that is about 98 bumps a rail at the planned outline and 120
at the outline of the trial floorplan. The chip supplies the bumps and
nothing below them.

The static IR limit is 3% a rail at 1.25 times the workload's power, which is
2.4% at the workload's power. The block's levels share it as 1.9% in the top
and 0.5% in each partition. The chip's drop up to the bumps is not part of
this budget.

Below the pads the top's grid has a VDD and a VSS strap on M7 every 10.8 um,
over the partitions too, M8 straps that alternate VDD and VSS every 3 um over
the whole die, and on M9 three 3.2 um straps under each pad with a 1.6 um
strap of the same rail in each gap between pad columns. A partition takes
its supply from the M7 straps that cross its M6 pins. The sign-off command
reads a static drop of 1.61% on VDD and 1.59% on VSS in the top (run S25)
and 0.33% in the partition (run S20). The top's power on the workload at TT
is 582 mW (run S19), of which the six partitions take 556 mW. It rests on
the memories' typical views and is an estimate.

=====================
5. Clocks and resets
=====================

The clocks are listed in the following table. They are asynchronous to each
other in function and need no phase relation.

=========  ===========  ===================================
Clock      Frequency    Uncertainty closed with
=========  ===========  ===================================
``clk``    1.2 GHz      25 ps for setup, 8 ps for hold
``pclk``   200 MHz      25 ps for setup, 8 ps for hold
``tck``    50 MHz       25 ps for setup, 8 ps for hold
=========  ===========  ===================================

In ``shift`` all three clock ports take the same 200 MHz scan clock, timed
together. In ``capture`` and ``bist`` the clocks run as in function.

The block is closed against the port delays, drivers and loads listed in
section 9.2 of the Seaway-SIC specification, and the chip's timing must meet
them.

The resets ``rst_n``, ``presetn`` and ``trst_n`` are active low and asserted
asynchronously, and they need no timing relation to each other. ``rst_n``
and ``presetn`` are released inside the block through synchronizers on their
own clocks, and must be held low for at least eight cycles of their clock with
the clock running. After ``rst_n`` is released the block initializes for
about 250 cycles and then raises ``tone_in_ready``.

``trst_n`` acts with ``tck`` stopped. It has no synchronizer and clears the
TAP's state, instruction, TDO enable and BIST request directly, so it should
rise while TMS is high. A release close to a rising edge of ``tck`` then
leaves the TAP in Test-Logic-Reset with ``IDCODE`` selected whichever edge it
meets first. A release with TMS low must come at least half a ``tck`` period
before the next rising edge, the bound to which the block closes its
``trst_n`` port. In
function ``test_mode`` and ``scan_en`` are tied low.

==========
6. Scan
==========

Every flop of the block is on one of 32 scan chains, four in each partition
and eight in the top. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
Chains 4p to 4p + 3 run through partition ``u_partp`` (p = 0 to 5), and
chains 24 to 31 through the top's own logic.
Chains are balanced within 3% in each partition and in the top. Lockup
latches stand at every change of clock domain and at the start of every
partition chain. The 18 flops of the top that clear asynchronously have no
scan twin in the kit and take the chain through a scan mux on their D pin
(section 11.3 of the Seaway-SIC specification). Every flop on a chain has
only an inverting output, and the data of a chain leaves inverted when its
length is odd.

The chain definition file ``seaway_scan_chains.txt`` is generated by
``scripts/scan_chains.py`` from the layout's chain reports, and its header
names that script and the reports. Each chain is also traced through the
routed netlists, across buffers, inverters, lockup latches, scan muxes and
the partition pins, and the file is written only if the trace gives the same
order and length as the reports and every flop of the netlists lies on a
chain. A summary table opens the file, and then each chain gives its level
and partition instance, ``scan_in`` and ``scan_out``, its length, whether its
output is inverted, every lockup latch with its clock, a ``clock`` line
wherever the chain changes clock or edge, and its flops in shift order from
``scan_in``.

The chains of the final layouts (partition P25 and top T23g) are summarized
in the following table.

==================  ============  ======  ============================================  ========
Chains              Level         Length  Clocks in shift order                         Inverted
==================  ============  ======  ============================================  ========
4p                  ``u_partp``   3,444   ``clk``                                       no
4p+1 to 4p+3        ``u_partp``   3,445   ``clk``                                       yes
24                  ``seaway``    3,522   ``clk``, ``pclk``, ``tck``, ``tck`` falling,  no
                                          ``clk``
26, 29              ``seaway``    3,522   ``clk``                                       no
25, 27, 28, 30, 31  ``seaway``    3,523   ``clk``                                       yes
==================  ============  ======  ============================================  ========

Each chain starts with a lockup latch on ``clk``, and chain 24 has three more,
one at each change of clock. The flops with a clear lie on chain 24 (the two
stages of the APB reset synchronizer and the ten flops of the TAP), chain 26
(both stages of the port reset synchronizer and the first stage of the core
reset synchronizer), chain 28 (the core's second stage) and chain 30 (both
stages of the collector's). That makes 35 latches and 110,855 flops, 13,779
in each partition and 28,181 in the top, which is every flop of the block.

The chain report of the partition is rewritten by every placement. The
report that matches the routed partition must therefore be named with
``PART_CHAIN_REPORT`` when the build folder's partition has been placed again
since it was routed. A snapshot of T13e taken while its partition was being
placed again was in that state, and its report failed the trace at the
second element of chain 0.

The chip tests the block in the following steps.

#. Hold ``test_mode`` high. The reset clears are held off and every clock gate
   is open.
#. Raise ``scan_en`` and shift the chains at 200 MHz on all three clock ports.
#. Lower ``scan_en`` and apply the capture edges at speed.
#. Raise ``scan_en`` and shift the responses out.

==================
7. BIST and TAP
==================

7.1 Registers and numbering
---------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are listed in the following table.

===========  ======  ==============  ===========================================
Instruction  Code    Data register   Content
===========  ======  ==============  ===========================================
``IDCODE``   0001    32 bits         0x05EA7001
``BIST``     1000    56 bits         [0] busy, [1] done, [55:2] fail flags 0 to 53
``BYPASS``   1111    1 bit           captures 0
===========  ======  ==============  ===========================================

Registers shift toward ``tap_tdo``, bit 0 first. TMS and TDI are changed on
the falling edge of ``tck`` and sampled by the block on the rising edge, and
``tap_tdo`` changes on the falling edge, so the tester samples it before the
next rising edge.

The BIST registers on APB are listed in the following table.

=========  ==================  ======================================================
Offset     Register            Fields
=========  ==================  ======================================================
0x020      ``BIST_CTRL``       [0] ``START``, write only
0x024      ``BIST_STATUS``     [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL_ANY``
0x028      ``BIST_FAIL_LO``    fail flags 0 to 31 on bits 0 to 31
0x02C      ``BIST_FAIL_HI``    fail flags 32 to 53 on bits 0 to 21
=========  ==================  ======================================================

A failing memory is named from its flag f. It is memory k = f mod 9 of
partition p = f div 9, read as bit 2 + f of the TAP's ``BIST`` register, or
as bit f of ``BIST_FAIL_LO`` (f below 32) or bit f - 32 of ``BIST_FAIL_HI``.
The memories of one partition are numbered as in the following table.

=====  =======================================  ======================
k      Wrapper in ``u_partp``                   Macro
=====  =======================================  ======================
0-3    ``u_rls.u_memory.u_rls0`` to 3           ``fakeram_256x128``
4-6    ``u_coef0`` to 2                         ``fakeram7_64x256``
7      ``u_tbuf``                               ``fakeram7_128x64``
8      ``u_rls.u_probe_store.u_pbuf``           ``fakeram7_128x64``
=====  =======================================  ======================

For example, flag 23 is memory 5 of partition 2, the macro ``u_ram`` of
``u_part2.u_coef1``. It reads as bit 25 of the TAP register and bit 23 of
``BIST_FAIL_LO``. Flag 53 is ``u_part5.u_rls.u_probe_store.u_pbuf``, bit 55
of the TAP register and bit 21 of ``BIST_FAIL_HI``.

7.2 IDCODE and BYPASS
---------------------

#. Pulse ``trst_n`` low, with ``tck`` running or stopped, or clock five
   times with TMS high. The TAP is in Test-Logic-Reset with ``IDCODE``
   selected.
#. Clock TMS 0, 1, 0, 0 to pass Run-Test/Idle, Select-DR-Scan and
   Capture-DR into Shift-DR. The first of these edges may be the first rising
   edge of ``tck`` after ``trst_n`` rises, provided the release comes at
   least half a ``tck`` period before it.
#. Clock 32 times in Shift-DR, with TMS high on the last, and sample
   ``tap_tdo`` after each falling edge. The first bit is bit 0, and the value
   must be 0x05EA7001.
#. Clock TMS 1, 0 to pass Update-DR into Run-Test/Idle.
#. From Run-Test/Idle, clock TMS 1, 1, 0, 0 into Shift-IR, shift in 1, 1, 1,
   1 with TMS high on the last bit, and clock TMS 1, 0 into Run-Test/Idle.
   ``BYPASS`` is selected.
#. Scan the data register with any pattern. The first bit out is 0, and
   every later bit is the bit shifted in one ``tck`` cycle before.

7.3 BIST from the TAP
---------------------

#. From Run-Test/Idle, clock TMS 1, 1, 0, 0 into Shift-IR, shift in 0, 0, 0,
   1 (code 1000, bit 0 first) with TMS high on the last bit, and clock TMS 1,
   0 into Run-Test/Idle.
#. Clock TMS 1, 0, 0 into Shift-DR and shift in 56 bits, a 1 first and then
   55 zeros, with TMS high on the last. Clock TMS 1, 0. The Update-DR requests
   the run.
#. Wait at least 4,600 cycles of ``clk`` (3.9 us, about 200 ``tck`` cycles at
   50 MHz), and longer while tones are still in the block. ``tone_out_ready``
   must not stay low, because the run starts only when the block has drained.
#. Scan the data register again shifting in zeros only, so that bit 0 does
   not request a new run. Repeat until busy (bit 0) is 0 and done (bit 1) is
   1. The register lags the core by up to three ``tck`` cycles.
#. The memories passed when bits 2 to 55 are all 0. Each bit that is 1 names
   a failing memory by section 7.1.

7.4 BIST from APB
-----------------

#. After ``rst_n`` rises, read ``ID`` (0x000) until the access completes
   without ``apb_pslverr``. The value is 0x5EA70001.
#. Write 0x00000001 to ``BIST_CTRL``.
#. Read ``BIST_STATUS`` until ``BUSY`` is 0 and ``DONE`` is 1. The registers
   answer normally during the run and the re-initialization.
#. Read ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``. The memories passed when both
   read 0 and ``FAIL_ANY`` is 0. Each bit that is 1 names a failing memory by
   section 7.1.

A run drains the block first and re-initializes it at the end, so the
coefficient estimates start again from their initial values and kept probes
are lost. ``tone_in_ready`` is low from the request until the partitions have
initialized, within 300 cycles of ``DONE``.

7.5 Run time
------------

The simulations of section 7.6 count the cycles of ``clk`` listed in the
following table, on an idle block. The March C- pass is the time that
``bist_en`` is high at the partitions, which covers the three memory groups'
4,480 operations, the flag clear and the settle time for the last compares.

=========================================  =========  ==========
Interval                                   Cycles     At 1.2 GHz
=========================================  =========  ==========
``rst_n`` release to an ``ID`` read        298        0.25 us
without error
March C- pass (``bist_en`` high)           4,502      3.75 us
``BIST_CTRL`` write to ``DONE`` read,      4,556      3.80 us
polled every 100 cycles
=========================================  =========  ==========

The last figure includes up to about 130 cycles of polling and the APB
crossing. A run in traffic takes longer by the time to drain the block.

7.6 Simulations
---------------

The procedures above were simulated on the routed netlist of layout T23g, the
top with its six routed partitions (``final/seaway.v`` and
``final/seaway_part.v``), the kit's cell models with path delays off and the
memory models of ``sim/``. The testbench is ``tests/sim/handoff_tb.sv``, and
``make sim-handoff`` runs every line of ``tests/cases/handoff/runs.txt``. A
memory is corrupted by ``+sram_fault``, whose model then inverts bit 0 of every
read, or in the APB run by setting the same model's fault bit between two
runs. The runs were made on partition P25 and top T23g (run H08 of the run
table), and the views of this document's figures were built from the same
layouts. The runs on good inputs are listed in the following table, with the
simulated times of H04 on T19a, whose cycles H08 repeats exactly.

==================  ===================================================  ========  ======  ====
Run                 Content                                              Result    Cycles  Time
==================  ===================================================  ========  ======  ====
``idcode``          IDCODE from the first ``tck`` edge after ``trst_n``  passes    2,701   10 s
                    with ``tck`` stopped, BYPASS one-bit delay
``tap_bist``        BIST from the TAP, all 54 memories pass, flags       passes    9,535   16 s
                    read through the TAP
``tap_bist_fault``  the same with ``u_part2.u_coef1`` corrupted, flag    passes    9,535   18 s
                    23 alone reported
``apb_bist``        BIST from APB passing, then with                     passes    9,867   15 s
                    ``u_part5.u_rls.u_probe_store.u_pbuf`` corrupted,
                    flag 53 alone reported
==================  ===================================================  ========  ======  ====

Each check was also seen to fail on a bad input, as listed in the following
table. ``make sim-handoff`` passes only when each of these runs fails the
named check.

=================  ===================  ================================================
Run                Check that fails     Bad input
=================  ===================  ================================================
``bad_id``         ``start_up``         ``ID`` expected as 0x5EA70002
``bad_idcode``     ``idcode``           IDCODE expected as 0x05EA7002
``bad_bypass``     ``bypass``           a delay of two bits expected
``bad_tap_done``   ``tap_bist_done``    polling given up after 1,000 cycles
``bad_tap_flags``  ``tap_bist_flags``   flag 23 expected, no memory corrupted
``bad_apb_done``   ``apb_clean_done``   polling given up after 1,000 cycles
``bad_apb_clean``  ``apb_clean_flags``  ``u_part0.u_tbuf`` corrupted in the clean run
``bad_apb_late``   ``apb_late_flags``   no memory corrupted for the second run
=================  ===================  ================================================

The runs on the RTL cover BIST in mid-traffic after each
beat of a tone, BIST with all 54 memories corrupted, Pause-DR and the TAP
resets. Those runs were not repeated on the full routed netlist here, and
neither were scan shift or traffic.

=============================
8. Sizing and update budget
=============================

``LANES`` of ``seaway_part`` is 4, and the block supports no other value. With
five lanes the latency limit of 256/L + 26 cycles would be missed by about
one cycle, and with three the carrier rate would not be reached. The block
carries at most 112.5 M tones/s, against 92.1 M for one carrier.

A partition kept busy by a long burst of tones while an update waits pauses
its tones to let the update progress (Seaway-SIC specification, section 2.2).
Tones spread evenly at the carrier rate never cause a pause. A sender that
sends long bursts must allow for the delays derived in section 2.4 of the
specification, which include a tone that reaches its partition just as a
burst ends.

A solve takes at most about 2,090 cycles, and the budget is one solve every
2,370 cycles, 18 a symbol. The radio's probe schedule must
therefore send at most one probe a subband a symbol, each followed by its
observation within the programmed age window. An observation that arrives
while its subband's previous update is still in flight is dropped and
counted.
