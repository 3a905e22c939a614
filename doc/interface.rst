.. ----------------------------------------------------------------------------
.. interface.rst  Ports, transfers and registers of Seaway-SIC
.. ----------------------------------------------------------------------------

######################################
Seaway-SIC interface specification
######################################

=========
1. Ports
=========

Seaway-SIC (top module ``seaway``) takes downlink tone vectors at its tone
input, returns each one precancelled at its tone output in arrival order, and
takes observation words from the uplink front-end to update its coupling
estimates. Software reaches the block through APB3, and test equipment through
an IEEE 1149.1 TAP and 32 scan chains. Three clocks (``clk`` at 1.2 GHz,
``pclk`` at 200 MHz and ``tck`` at 50 MHz) are asynchronous to each other in
function. The ports are listed in the following tables by interface. Directions
are seen from the block, and a port is sampled or driven on the rising edge of
the clock given, except where noted.

1.1 Core clock and reset
------------------------

The core clock and reset are listed in the following table.

=========  =====  =====  =======  ==================================================
Port       Dir    Width  Clock    Meaning
=========  =====  =====  =======  ==================================================
``clk``    in     1      \-       core clock, 1.2 GHz
``rst_n``  in     1      async    core reset, active low, asserted asynchronously
=========  =====  =====  =======  ==================================================

1.2 Tone input
--------------

The tone input ports are listed in the following table.

=======================  =====  =====  =====  ==================================================
Port                     Dir    Width  Clock  Meaning
=======================  =====  =====  =====  ==================================================
``tone_in_valid``        in     1      clk    beat offered
``tone_in_ready``        out    1      clk    beat accepted at this edge if valid is high
``tone_in_data``         in     256    clk    eight samples of the tone (section 2)
``tone_in_first``        in     1      clk    first of the tone's four beats
``tone_in_subband``      in     5      clk    subband of the tone, 0 to 17
``tone_in_probe``        in     1      clk    probe tone, sent without precancellation
=======================  =====  =====  =====  ==================================================

1.3 Tone output
---------------

The tone output ports are listed in the following table.

=======================  =====  =====  =====  ==================================================
Port                     Dir    Width  Clock  Meaning
=======================  =====  =====  =====  ==================================================
``tone_out_valid``       out    1      clk    beat offered
``tone_out_ready``       in     1      clk    receiver takes the beat at this edge
``tone_out_data``        out    256    clk    eight samples of y (section 2)
``tone_out_first``       out    1      clk    first of the tone's four beats
``tone_out_subband``     out    5      clk    subband of the tone, 0 to 17
=======================  =====  =====  =====  ==================================================

1.4 Observations
----------------

The observation ports are listed in the following table.

=======================  =====  =====  =====  ==================================================
Port                     Dir    Width  Clock  Meaning
=======================  =====  =====  =====  ==================================================
``obs_valid``            in     1      clk    observation word present
``obs_data``             in     128    clk    the four receive chains' values (section 2)
``obs_subband``          in     5      clk    subband of the probe tone that the word measures
=======================  =====  =====  =====  ==================================================

1.5 APB3
--------

The APB3 ports are listed in the following table. The address is a byte
address.

=======================  =====  =====  =====  ==================================================
Port                     Dir    Width  Clock  Meaning
=======================  =====  =====  =====  ==================================================
``pclk``                 in     1      \-     APB clock, 200 MHz
``presetn``              in     1      async  APB reset, active low, asserted asynchronously
``apb_paddr``            in     12     pclk   byte address
``apb_psel``             in     1      pclk   select
``apb_penable``          in     1      pclk   access phase
``apb_pwrite``           in     1      pclk   write
``apb_pwdata``           in     32     pclk   write data
``apb_prdata``           out    32     pclk   read data, valid with ``apb_pready``
``apb_pready``           out    1      pclk   access completes at this edge
``apb_pslverr``          out    1      pclk   access failed, valid with ``apb_pready``
=======================  =====  =====  =====  ==================================================

1.6 TAP
-------

The TAP ports are listed in the following table.

=======================  =====  =====  =====  ==================================================
Port                     Dir    Width  Clock  Meaning
=======================  =====  =====  =====  ==================================================
``tck``                  in     1      \-     test clock, up to 50 MHz
``trst_n``               in     1      async  TAP reset, active low
``tap_tms``              in     1      tck    mode select, sampled on the rising edge
``tap_tdi``              in     1      tck    data in, sampled on the rising edge
``tap_tdo``              out    1      tck    data out, changes on the falling edge, 0 when not driven
``tap_tdo_en``           out    1      tck    ``tap_tdo`` driven (Shift-IR and Shift-DR)
=======================  =====  =====  =====  ==================================================

1.7 Scan and test
-----------------

The scan and test ports are listed in the following table. In function
``scan_en`` and ``test_mode`` are held low, and ``scan_out`` toggles with the
state of the chains and must be ignored. The chains are stitched after
placement, so in the RTL ``scan_out`` is tied low and ``scan_in`` is unused.

=======================  =====  =====  ========  ===============================================
Port                     Dir    Width  Clock     Meaning
=======================  =====  =====  ========  ===============================================
``scan_in``              in     32     chain's   input of chain n on bit n
``scan_out``             out    32     chain's   output of chain n on bit n
``scan_en``              in     1      static    shift when high
``test_mode``            in     1      static    test, with reset clears held off and clock gates open
=======================  =====  =====  ========  ===============================================

================
2. Data packing
================

A tone is 32 complex samples x_0 to x_31, each 16-bit two's complement I and
Q, and leaves as y_0 to y_31 in the same format. An observation word holds the
values r_0 to r_3 of the four receive chains in the same format. The packing
is given in the following table.

=====================  ==============================  =========================================
Field                  Bits                            Content
=====================  ==============================  =========================================
complex value          [31:16], [15:0]                 Q, I
tone beat b (0 to 3)   [32m+31 : 32m], m = 0 to 7      sample 8b + m
observation word       [32m+31 : 32m], m = 0 to 3      r_m of receive chain m
=====================  ==============================  =========================================

Subband s (0 to 17) is served by partition s mod 6 as its local subband
s div 6. Subband values 18 to 31 must not be used, and the outcome for them is
not specified.

==================
3. Tone transfers
==================

3.1 Tone input
--------------

A beat is transferred at a rising edge of ``clk`` at which ``tone_in_valid``
and ``tone_in_ready`` are both high. ``tone_in_ready`` depends only on
registered state inside the block, never on the inputs of the same cycle. The
sender may hold ``tone_in_valid`` high while ``tone_in_ready`` is low, or drop
it, and may leave idle cycles between beats.

A tone is exactly four beats, carrying samples 0 to 7, 8 to 15, 16 to 23 and
24 to 31 in that order. ``tone_in_first`` is high on the first beat and low on
the other three. ``tone_in_subband`` and ``tone_in_probe`` are sampled with the
first beat and must be held equal on all four. The block counts the beats of
a tone itself. A beat with ``tone_in_first`` high that
arrives inside a tone is taken as the next beat of that tone. A beat with
``tone_in_first`` low that arrives outside a tone is accepted, dropped and
counted in ``BEATS_DROPPED``.

A partition starts a tone every 64 cycles. Tones are dealt to the partitions
through one two-beat input skid, and a tone that waits for its partition stops
the tones behind it. Full rate needs consecutive tones for different
partitions, which the carrier's interleaving of subband groups provides. The
rates of the following table hold with ``tone_out_ready`` high.

===========================================  ======================  ===============  ===========================
Condition                                    Requirement             Design value     Measured (bench run)
===========================================  ======================  ===============  ===========================
tones for partitions 0 to 5 in rotation,     at least 110 M tones/s  112.5 M tones/s  ``peak``: 113.5 M tones/s
no updates
one carrier, 3,276 tones every 42,700        at least 92 M tones/s,  92.1 M tones/s   ``workload``: 92.1 M tones/s,
cycles, each subband updating once a         no tone lost                             no tone lost
symbol
latency of a tone that meets no              at most 90 cycles       88 cycles        ``latency``: 89 cycles,
contention                                                                            ``workload``: 89 cycles
===========================================  ======================  ===============  ===========================

The rate figures come from the top-level testbench at the RTL of commit
73859d6, and the latency figures from the testbench of commit d04bdbf on the
RTL of commit e48bce4 (run S46). The ``peak`` figure is taken over the run's window of
384 tones and comes out slightly above the design value. The ``latency``
figure is the largest over its 42 tones that meet no contention, and the
``workload`` figure over its 37.

Latency is counted from the edge that transfers the first beat at ``tone_in``
to the first edge at which the fourth beat of the same tone is valid at
``tone_out``. A tone meets no contention when the block holds no older tone in
any partition at the transfer of its first beat, and ``tone_out_ready`` stays
high until its fourth beat leaves. An older tone whose fourth beat leaves at
that edge still counts as held. The limit of 90 cycles applies to such a tone
with its four beats on consecutive cycles, and holds while the partition's RLS
engine works between tones. Idle cycles between the beats add to the latency.
A tone that finds its own partition free but follows older tones of other
partitions leaves in arrival order behind them, so its latency includes theirs
and is not bounded by the limit. The testbench reports it apart: behind the
last two tones of a partition that an RLS pause holds, two such tones took 185
cycles, and 129 cycles with no pause. The pause and its bounds are given in
sections 2.2 and 2.4 of the Seaway-SIC specification.

3.2 Tone output
---------------

A beat is transferred at a rising edge of ``clk`` at which ``tone_out_valid``
and ``tone_out_ready`` are both high. While ``tone_out_valid`` is high and
``tone_out_ready`` is low, the block holds ``tone_out_valid``,
``tone_out_data``, ``tone_out_first`` and ``tone_out_subband``. The receiver
may hold ``tone_out_ready`` low for any number of cycles. The block then holds
its tones and, once its buffers are full, drops ``tone_in_ready``.

Tones leave in the order in which their first beats were accepted at
``tone_in``, across all subbands. A tone leaves as four beats in the order of
section 3.1 with ``tone_out_first`` on the first. Each beat is sent as soon as
the partition has produced it. The beats of a tone can therefore be separated
by idle cycles even while ``tone_out_ready`` is high. ``tone_out_subband``
carries the tone's subband on all four beats. The output value y is defined by the
arithmetic of the Seaway-SIC specification, section 4.3. A probe tone, and any
tone while ``PRECANCEL_EN`` is 0, leaves with y = x.

================
4. Observations
================

An observation word is taken in each cycle in which ``obs_valid`` is high. The
port has no ready signal. A word is forwarded to its partition from a queue of
four words, the one being forwarded included, that drains one word every four
cycles. A word that finds its partition's queue full is dropped and counted in
``OBS_DROPPED``. At the carrier rate a block receives 18 words a symbol, far
below this limit.

A word is paired with a probe tone of its subband by age. A probe departs in
the cycle after its last beat leaves the partition, and each subband keeps
at most two departed probes. A word arrives in the cycle in which its fourth
beat stands in the partition's port register. The age of a kept probe is
the number of cycles since its departure. In each cycle a partition applies
the following steps in order.

#. Expiry. Each kept probe older than ``AGE_MAX`` is removed and counted in
   ``PROBES_EXPIRED``.
#. Departure. A departing probe is kept with age 0. If its subband already
   keeps two, the older is removed and counted in ``PROBES_EXPIRED``. A probe
   whose vector found no free slot in the partition's eight-slot probe buffer
   is not kept and is counted in ``PROBES_EXPIRED`` when it departs. A
   probe's vector takes its slot when the probe tone enters the partition.
#. Observation. A word that arrives is dropped and counted in
   ``OBS_DROPPED`` while ``RLS_EN`` is 0, while the partition initializes, or
   while its subband has an update in flight. Otherwise it pairs with the
   oldest kept probe of its subband whose age lies in [``AGE_MIN``,
   ``AGE_MAX``]. That probe is removed, ``OBS_MATCHED`` counts and the update
   starts. A word that finds no such probe is dropped and counted in
   ``OBS_DROPPED``. A dropped word leaves the kept probes as they were.

An update is in flight from its pairing until the solver's new coefficients
are in place. Seen at the ports, the partition's age is longer than the time
from the probe's last beat at ``tone_out`` to the word at ``obs_data`` by
about 10 cycles (the collector and output register for the probe, the queue
and forwarding for the word, derived from the registers on both paths), and
longer still when the probe waits in the collector or the word in the queue.
Tests should therefore keep observations at least 32 cycles inside the
window.

=============
5. Registers
=============

5.1 Register map
----------------

The registers are listed in the following table. All registers are 32 bits
wide, and bits not listed read 0 and ignore writes. The settings registers
feed the partitions and the solver as static values (section 7.6).

=======  ===================  ======  ==========  =============================================
Offset   Name                 Access  Reset       Fields
=======  ===================  ======  ==========  =============================================
0x000    ``ID``               RO      0x5EA70001  block identity
0x004    ``CTRL``             RW      0x00000003  [0] ``PRECANCEL_EN``, [1] ``RLS_EN``
0x008    ``LAMBDA``           RW      0x40A57EB8  [15:0] ``LAMBDA``, [31:16] ``LAMBDA_INV``
0x00C    ``P_INIT``           RW      0x7D004000  [15:0] ``P_INIT``, [31:16] ``P_CEILING``
0x010    ``EPSILON``          RW      0x00000100  [15:0] ``EPSILON``
0x014    ``AGE_WINDOW``       RW      0x0FA00000  [15:0] ``AGE_MIN``, [31:16] ``AGE_MAX``
0x020    ``BIST_CTRL``        WO      0x00000000  [0] ``START``
0x024    ``BIST_STATUS``      RO      0x00000000  [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL_ANY``
0x028    ``BIST_FAIL_LO``     RO      0x00000000  [31:0] fail flags 31 to 0
0x02C    ``BIST_FAIL_HI``     RO      0x00000000  [21:0] fail flags 53 to 32
0x040    ``TONES_IN``         RO      0x00000000  tones accepted at ``tone_in``
0x044    ``TONES_OUT``        RO      0x00000000  tones sent on ``tone_out``
0x048    ``BEATS_DROPPED``    RO      0x00000000  beats dropped outside a tone
0x04C    ``OBS_DROPPED``      RO      0x00000000  observation words dropped
0x050    ``PROBES_EXPIRED``   RO      0x00000000  probes expired or replaced
0x054    ``UPDATES``          RO      0x00000000  RLS updates finished
0x058    ``SOLVES``           RO      0x00000000  solves finished
0x05C    ``P_SATURATIONS``    RO      0x00000000  updates with a saturation
0x060    ``OBS_MATCHED``      RO      0x00000000  observation words paired with a probe
=======  ===================  ======  ==========  =============================================

5.2 Fields
----------

The settings fields are described in the following table.

==================  =======  ==========  ============================================================
Field               Format   Reset       Meaning
==================  =======  ==========  ============================================================
``PRECANCEL_EN``    1 bit    1           0 sends all tones with y = x
``RLS_EN``          1 bit    1           0 drops all observation words and starts no update
``LAMBDA``          Q1.15    32440       forgetting factor (0.99)
``LAMBDA_INV``      Q2.14    16549       1 / ``LAMBDA``, below 32768, written with ``LAMBDA``
``P_INIT``          16 bits  16384       diagonal mantissa of P after initialization, at most 32767
``P_CEILING``       16 bits  32000       ceiling of the diagonal mantissa of P, at most 32767
``EPSILON``         16 bits  256         regularization of the solver, in units of 2^-30, at least 64
``AGE_MIN``         cycles   0           youngest probe age that pairs, inclusive
``AGE_MAX``         cycles   4000        oldest probe age that pairs, inclusive
==================  =======  ==========  ============================================================

``START`` written as 1 requests a BIST run (section 7.4), and a write of 0 has no
effect. ``BUSY`` is high from the request until the partitions have been reset
for their re-initialization, which then finishes within 300 cycles.
``DONE`` and the fail flags are cleared when a run is requested, and ``DONE``
is set when it ends. ``FAIL_ANY`` is the OR of the 54 fail flags. Fail flag
9p + k belongs to memory k of partition p, numbered as in the following table.
The flags hold their values until the next request or a core reset.

=====  ====================================  ======================
k      Memory wrapper in ``u_partp``         Macro
=====  ====================================  ======================
0-3    ``u_rls.u_memory.u_rls0`` to 3        ``fakeram_256x128``
4-6    ``u_coef0`` to 2                      ``fakeram7_64x256``
7      ``u_tbuf``                            ``fakeram7_128x64``
8      ``u_rls.u_probe_store.u_pbuf``        ``fakeram7_128x64``
=====  ====================================  ======================

The counters are 32 bits wide, wrap to 0, and are cleared by a core reset
only. A counter includes an event within 16 cycles of ``clk`` after the
transfer or pulse that causes it. ``TONES_IN`` counts a tone when its first beat is accepted, and
``TONES_OUT`` when its fourth beat is transferred. ``OBS_DROPPED`` counts the
words dropped in the top and in the partitions together. ``UPDATES`` counts an
update when it has finished, including the update of P, and ``SOLVES``
when the solver has written Q. ``P_SATURATIONS`` counts updates in which any
value clipped, at most one an update.

5.3 Access rules
----------------

An access takes wait states while it crosses into the core clock domain,
and the master must accept any number of them. When ``apb_pready`` rises, a
write has taken effect in the core. The outcomes of irregular accesses are
listed in the following table.

==================================================  ====================================================
Access                                              Outcome
==================================================  ====================================================
an offset not in the map, or not a multiple of 4    ``apb_pslverr`` high, read data 0, no effect
a write to a RO register                            ``apb_pslverr`` high, no effect
a read of ``BIST_CTRL``                             read data 0, no error
any access while the core is in reset, or while     ``apb_pslverr`` high, read data 0, no effect
the partitions initialize after a core reset
==================================================  ====================================================

=======
6. TAP
=======

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001, and Test-Logic-Reset selects ``IDCODE``. The instructions are
listed in the following table, and any code not listed selects ``BYPASS``.

===========  ======  ====================  ==================================================
Instruction  Code    Data register         Content
===========  ======  ====================  ==================================================
``IDCODE``   0001    32 bits               0x05EA7001 (version 0, part 0x5EA7)
``BIST``     1000    56 bits               [0] busy, [1] done, [55:2] fail flags 0 to 53
``BYPASS``   1111    1 bit                 captures 0
===========  ======  ====================  ==================================================

Registers shift toward ``tap_tdo``, bit 0 first. In Capture-DR the ``BIST``
register loads the controller's state through two-stage synchronizers and
lags the core by up to three ``tck`` cycles. The fail flags change only when a
run is requested and when it ends.
Update-DR with bit 0 high requests a BIST run, and bits 55 to 1 are ignored.
A scan that only reads the status must therefore shift in 0 at bit 0. The
manufacturer field of ``IDCODE`` is 0 until the chip's code is assigned at
integration.

=======================
7. Concurrent requests
=======================

7.1 Registers and counters
--------------------------

Counters and status are the only registers that hardware writes, and settings
are written only through APB. The outcomes where the two meet are listed in
the following table.

==================================================  ====================================================
Requests                                            Outcome
==================================================  ====================================================
a counter read in the cycle in which it is          the value before that cycle's increment is read,
incremented                                         and the increment is not lost
several partitions pulsing one event in one cycle   the counter adds all of them in that cycle
a ``BIST_STATUS`` or fail read during a run         ``BUSY`` 1 and ``DONE`` 0. The fail flags and
                                                    ``FAIL_ANY`` read 0 until the flags are captured,
                                                    nine cycles before ``DONE`` rises.
==================================================  ====================================================

7.2 Observation and probe of one subband
----------------------------------------

The order of the steps in section 4 settles each meeting of an observation
and a probe. A probe that departs in the cycle in which a word of its subband
arrives is kept first. It is a candidate for that word when ``AGE_MIN`` is 0,
and the word takes it only if no older kept probe lies in the window. If the
subband already kept two probes, the departure removes the older of them
before the word is paired. A probe that expires in that cycle is no longer a
candidate. Two words that pair in turn take the probes oldest first, and a
word that arrives while its subband's update is in flight is dropped even if
a second probe is kept.

7.3 Update, solve and swap
--------------------------

A subband has at most one update in flight. The solver serves requests in the
order it receives them, and requests of several partitions in one cycle are
taken in partition order, lowest first. Within a partition, updates waiting
for the RLS engine start lowest subband first. The swap applies from the
first tone whose stage 1 starts after the solver's done and the last write of
Q, a few cycles later. Seen at the ports, each tone of the subband is computed
entirely with one coefficient version, the old or the new for tones in flight
at the swap, and the version never goes back for a subband. The next update of
the subband writes its C into the old slot only when no tone that latched
that slot still has a stage-2 step to issue. A tone held by
``tone_out_ready`` low therefore never sees its coefficients change, and the
update waits behind it.

7.4 BIST against traffic
------------------------

A BIST request from APB or the TAP is taken at the next tone boundary. If a
tone has begun at ``tone_in``, the block still accepts its remaining beats,
and ``tone_in_ready`` falls after the fourth. The run starts when all
accepted tones have left on ``tone_out``, all updates and solves have
finished, and the observation queues are empty. It waits while
``tone_out_ready`` is low. All tones accepted before the request leave
correct and in order. Observation words that arrive from the request to the
end of the re-initialization are dropped and counted. At the end the kept
probes are cleared without being counted in ``PROBES_EXPIRED``, the
coefficients return to their initial values, and ``tone_in_ready`` rises
again when the re-initialization has finished, within 300 cycles of ``DONE``.
APB accesses complete normally throughout, so software can poll
``BIST_STATUS``. A request while ``BUSY`` is 1 is ignored, and a request
after ``DONE`` has risen starts a new run. Requests from APB and the TAP in
the same cycle start one run.

7.5 Resets in mid-transfer
--------------------------

Each reset acts on its own clock domain only. No port accepts a transfer while
the logic behind it is in reset. The outcomes of a reset of one domain are
listed in the following table.

====================  ==============================================================================
Reset                 Outcome at the ports
====================  ==============================================================================
``rst_n``             ``tone_in_ready`` and ``tone_out_valid`` fall in the cycle in which ``rst_n``
                      is asserted. A tone partly accepted at ``tone_in`` is lost. A tone partly
                      sent on ``tone_out`` is cut, and the receiver discards a tone of fewer than
                      four beats when the next ``tone_out_first`` arrives. Tones inside the block,
                      kept probes, updates in flight, a BIST run and all counters are lost, and
                      the settings return to their reset values. Observation words are dropped.
                      An APB access that starts while the core is in reset completes with
                      ``apb_pslverr`` high. An access already crossing into the core waits for
                      the release and then completes with ``apb_pslverr`` high. An access whose
                      core side has already completed finishes normally with its result. A TAP
                      BIST request is ignored, also one still pending at the release, and the
                      ``BIST`` register captures 0. A request made after the release starts a
                      run once the partitions have initialized.
``presetn``           APB side only. ``apb_pready`` stays low while ``presetn`` is low. An access
                      cut by the reset may or may not have taken effect in the core. Registers,
                      counters and traffic are unaffected.
``trst_n``            TAP only. It enters Test-Logic-Reset asynchronously, also with ``tck`` stopped,
                      with ``IDCODE`` selected and ``tap_tdo_en`` low. A BIST run already started goes on,
                      and a request that was crossing into the core may or may not start a run.
====================  ==============================================================================

The first accesses after each reset ends are listed in the following table.

====================  ==============================================================================
Reset released        First access
====================  ==============================================================================
``rst_n``             The partitions initialize for about 250 cycles. ``tone_in_ready`` stays low,
                      and APB accesses fail, until initialization has finished, within 300 cycles
                      of the release. The first beats accepted after that are dropped and counted
                      in ``BEATS_DROPPED`` up to the next beat with ``tone_in_first`` high.
``presetn``           The first access completes normally. It can take extra wait states while
                      the core finishes an access begun before the reset.
``trst_n``            The TAP follows ``tap_tms`` from the first rising edge of ``tck``. An
                      ``IDCODE`` scan can start on that edge.
====================  ==============================================================================

7.6 Settings during traffic
---------------------------

Settings are static. Software changes them only while the block is idle, which
it sees when ``TONES_IN`` equals ``TONES_OUT`` and ``OBS_MATCHED``,
``UPDATES`` and ``SOLVES`` are equal. Software reads ``TONES_OUT`` before
``TONES_IN``, and ``UPDATES`` and ``SOLVES`` before ``OBS_MATCHED``, and takes
the block as idle when two such rounds of reads return the same values. A
settings write while tones or updates are in flight keeps all port protocols,
and no tone is lost, repeated or reordered. The output values of tones in
flight and the results of updates in flight are then not specified, and later
tones are specified again once the block has been idle with the new settings.

===================
8. Partition ports
===================

The partition ``seaway_part`` is instantiated six times in the top as
``u_part0`` to ``u_part5``. Its ports are listed in the following table, all
on its south edge and all in the core clock domain. The credits, ``cup_req``,
``cup_rd``, ``cin_done`` and the ``evt_`` outputs are one-cycle pulses.

=======================  =====  =====  ===========================================================
Port                     Dir    Width  Meaning
=======================  =====  =====  ===========================================================
``clk``                  in     1      core clock
``rst_n``                in     1      synchronous reset from a register in the top, registered again
``tin_valid``            in     1      ingress beat, 16 on consecutive cycles a tone
``tin_data``             in     64     samples 2w (bits 31:0) and 2w+1 (bits 63:32) of beat w
``tin_first``            in     1      beat 0 of a tone
``tin_subband``          in     2      local subband, with every beat
``tin_probe``            in     1      probe tone, with every beat
``tin_credit``           out    1      a tone-buffer slot was freed
``tout_valid``           out    1      egress beat, 16 a tone, gaps allowed
``tout_data``            out    64     y samples 2w and 2w+1, packed as ``tin_data``
``tout_first``           out    1      beat 0 of a tone
``tout_credit``          in     1      the collector's buffer for this partition is empty
``cin_valid``            in     1      one Q value from the solver
``cin_data``             in     32     Q value, and qexp in bits 3:0 with ``cin_done``
``cin_index``            in     7      n = 4k + i for Q[k][i]
``cin_subband``          in     2      local subband of ``cin_valid`` and ``cin_done``
``cin_done``             in     1      Q complete, after the 128 values
``cup_req``              out    1      solve request
``cup_req_subband``      out    2      local subband of the request
``cup_rd``               in     1      read one coefficient word of the idle slot
``cup_rd_subband``       in     2      local subband of the read
``cup_rd_word``          in     4      word w, columns 2w and 2w+1 of C
``cup_valid``            out    1      one C value, eight per read, gaps allowed
``cup_data``             out    32     C[i][2w+t] on value 4t+i of a read
``obs_valid``            in     1      observation beat, four on consecutive cycles a word
``obs_first``            in     1      beat 0 of a word
``obs_data``             in     32     r_m on beat m
``obs_subband``          in     2      local subband, with every beat
``bist_en``              in     1      BIST select in every memory wrapper
``bist_op``              in     2      0 idle, 1 write, 2 read and compare, 3 clear flags
``bist_group``           in     2      0 the 256x128, 1 the 64x256, 2 the 128x64 memories
``bist_addr``            in     8      word address, low bits for smaller memories
``bist_data``            in     1      background, 0 for all zeros and 1 for all ones
``bist_fail``            out    9      sticky fail flag of memory k on bit k
``cfg_precancel_en``     in     1      ``PRECANCEL_EN``
``cfg_rls_en``           in     1      ``RLS_EN``
``cfg_lambda``           in     16     ``LAMBDA``
``cfg_lambda_inv``       in     16     ``LAMBDA_INV``
``cfg_p_init``           in     16     ``P_INIT``
``cfg_p_ceiling``        in     16     ``P_CEILING``
``cfg_age_min``          in     16     ``AGE_MIN``
``cfg_age_max``          in     16     ``AGE_MAX``
``evt_tone_done``        out    1      a tone has left the partition
``evt_probe``            out    1      a probe has left the partition
``evt_obs_matched``      out    1      an observation was paired
``evt_obs_dropped``      out    1      an observation was dropped in the partition
``evt_probe_expired``    out    1      a probe expired or was replaced
``evt_update_done``      out    1      an update has finished, P included
``evt_p_saturated``      out    1      an update saturated
``init_busy``            out    1      initialization running
``idle``                 out    1      no tone, update or solve outstanding, not initializing
``scan_in``              in     4      scan chain inputs
``scan_out``             out    4      scan chain outputs
``scan_en``              in     1      shift
``test_mode``            in     1      test mode
=======================  =====  =====  ===========================================================

The link protocols between the top and the partitions are specified in the
Seaway-SIC specification, section 5.
