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
instances ``u_part0`` to ``u_part5``) and 54 SRAMs, about 336,000 placed
instances in all, in ASAP7 at 1.2 GHz. Its function, floorplan and clocking
are specified in the Seaway-SIC specification, and its ports and registers in
the Seaway-SIC interface specification.

===================
2. Hand-off views
===================

The Makefile builds the views of the following table for the partition and
the top. Each is built from a routed database of the repository's own flow
and is never committed.

============================  =============================================================
View                          Content
============================  =============================================================
GDS                           the top with the six partitions merged, and the partition
LEF                           abstract of the top, and of the partition
Liberty                       timing views of the top and the partition, one a corner,
                              SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
netlist                       Verilog of the top and the partition, with scan stitched
SPEF                          parasitics of the top and the partition, one a corner
SDC                           one a level and mode (``func``, ``shift``, ``capture``,
                              ``bist``)
scan chain definition         the 32 chains (section 6)
============================  =============================================================

The memories have a typical view only. Timing that rests on them is derated by
10% and marked as an estimate. None of these views has been built
yet.

======================
3. Outline and pins
======================

3.1 Outline
-----------

The outline is an L around the uplink front-end, with the notch at the
north-east corner taking 70% of the width and 60% of the height. Its size
follows from the partition's side by the rule of section 8.2 of the
Seaway-SIC specification. The following table gives it for the planned side
and for the side of the trial floorplan, with the origin at the south-west
corner. Both are derivations, and the outline of the routed top will replace
them.

==============================  ==========================  ==========================
Item                            Partition side 169 um       Partition side 189 um
==============================  ==========================  ==========================
bounding box                    723.6 x 584.55 um           792.18 x 650.7 um
notch corner                    (217.08, 233.82)            (237.65, 260.28)
area                            0.245 mm2                   0.299 mm2
==============================  ==========================  ==========================

The top routes signals on M2 to M7, with M7 vertical over the partitions, and
carries its power mesh on M8 and M9. The chip routes no signal over the
block.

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
partition chain. The scan flops have only an inverting output, and the data
of a chain leaves inverted when its length is odd. The chain definition file
gives each chain's ports, length, clock domains in order and flops in order.

The chip tests the block in the following steps.

#. Hold ``test_mode`` high. The reset clears are held off and every clock gate
   is open.
#. Raise ``scan_en`` and shift the chains at 200 MHz on all three clock ports.
#. Lower ``scan_en`` and apply the capture edges at speed.
#. Raise ``scan_en`` and shift the responses out.

==================
7. BIST and TAP
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``IDCODE`` is
0001, ``BIST`` is 1000 and ``BYPASS`` is 1111. The ``BIST`` data register is
56 bits, with busy in bit 0, done in bit 1 and fail flag f in bit 2 + f.
Registers shift toward ``tap_tdo``, bit 0 first. TMS and TDI are driven to be
sampled on the rising edge of ``tck``, and TDO is sampled on the rising edge.
Fail flag 9p + k belongs to memory k of partition p, in the order
``u_rls0`` to 3 (k = 0 to 3), ``u_coef0`` to 2 (4 to 6), ``u_tbuf`` (7) and
``u_pbuf`` (8). Their full wrapper paths are listed in section 5.2 of the
Seaway-SIC interface specification.

7.1 IDCODE read
---------------

#. Pulse ``trst_n`` low, or clock five times with TMS high. The TAP is in
   Test-Logic-Reset with ``IDCODE`` selected.
#. Clock TMS 0, 1, 0, 0 to pass Run-Test/Idle, Select-DR-Scan and
   Capture-DR into Shift-DR.
#. Clock 32 times in Shift-DR, with TMS high on the last, and sample
   ``tap_tdo`` at each rising edge. The first bit is bit 0.
#. Clock TMS 1, 0 to pass Update-DR into Run-Test/Idle.
#. The value read must be 0x05EA7001.

The sequence may start on the first rising edge of ``tck`` after ``trst_n``
rises.

7.2 BIST from the TAP
---------------------

#. From Run-Test/Idle, clock TMS 1, 1, 0, 0 into Shift-IR, shift in 0, 0, 0,
   1 (code 1000, bit 0 first) with TMS high on the last bit, and clock TMS 1,
   0 into Run-Test/Idle.
#. Clock TMS 1, 0, 0 into Shift-DR and shift in 56 bits, a 1 first and then
   55 zeros, with TMS high on the last. Clock TMS 1, 0. The Update-DR requests
   the run.
#. Wait at least 5,000 core cycles (about 210 ``tck`` cycles) and for any
   tones in the block to leave. ``tone_out_ready`` must not stay low.
#. Scan the data register again shifting in zeros only, so that bit 0 does
   not request a new run. Repeat until busy is 0 and done is 1.
#. The memories passed when bits 2 to 55 are all 0.

7.3 BIST from APB
-----------------

#. Write 0x00000001 to ``BIST_CTRL`` (offset 0x020).
#. Read ``BIST_STATUS`` (0x024) until ``BUSY`` is 0 and ``DONE`` is 1. The
   registers answer normally during the run and the re-initialization.
#. Read ``BIST_FAIL_LO`` (0x028) and ``BIST_FAIL_HI`` (0x02C), which hold fail
   flags 0 to 31 and 32 to 53. ``FAIL_ANY`` in ``BIST_STATUS`` is their OR.

A run drains the block first and re-initializes it at the end, so the
coefficient estimates start again from their initial values and kept probes
are lost. ``tone_in_ready`` is low from the request to the end of the run.

7.4 Simulations
---------------

The procedures above are exercised by runs of the top-level testbench, whose
results on the RTL of commit 96a6762 are listed in the following table. The
sign-off command's gate-level group runs the same tests on the synthesized and
routed netlists of the top.

==============  ===========================================================  ======
Run             Content                                                      RTL
==============  ===========================================================  ======
``bist``        BIST from APB and from the TAP in mid-traffic, after each    passes
                beat of a tone
``bist_fault``  BIST flags exactly the nine corrupted macros of ``u_part3``   passes
``tap``         IDCODE, BYPASS, BIST from the TAP with all 54 macros         passes
                corrupted (every flag in the TAP status, ``BIST_STATUS``,
                ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``), ``trst_n`` with TCK
                stopped and an IDCODE scan from the first edge after it
``resets``      each reset alone in mid-traffic, and an access in the first  passes
                cycle after each release
==============  ===========================================================  ======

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

A solve is estimated at about 1,400 cycles, and the budget is one solve every
2,370 cycles, 18 a symbol. The radio's probe schedule must
therefore send at most one probe a subband a symbol, each followed by its
observation within the programmed age window. An observation that arrives
while its subband's previous update is still in flight is dropped and
counted.
