.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering runs
.. ----------------------------------------------------------------------------

############################
Seaway-SIC design review
############################

=========
1. Scope
=========

The plan of Seaway-SIC was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. Each
reviewer worked concrete cases through the whole design, looking for one kind
of failure: ordinary operation, limits, errors and mode changes, or budgets.
Only faults that could be shown with a failing case were reported. The plan
was then fixed, and the fixed plan was reviewed a second time in the same way.

Findings of the first review are numbered DR-1 to DR-13 and those of the
second review R2-1 to R2-6. Cases R3-1 to R3-3 were raised against the RLS
pause from the requirements and the specification, without a run, and were
then run on the RTL (section 4). Cases S-1 to S-3 were raised against the
solver's arithmetic of the specification (section 4.8) after both levels
were laid out, and were run on the model and the RTL (section 5). No review
of the plan as a whole was repeated for them. A finding is high when the block would lose or
corrupt data or miss a target of the specification, and medium when a budget
or margin was wrong but the fix stays local.

Each finding names the run that covers it. Bench runs are runs of the
top-level testbench (``test=`` name), and a check group names the part of a
run that holds a directed case. Flow runs are stages of the build, the
project's own checks or the sign-off command. Bench results are those of the
RTL of commit 73859d6 with the testbench of commit e1c8b54, and a flow result
names the commit of the RTL it was built from. A run that has not been made
yet is marked open.

The RLS pause of the specification (section 2.2) was added to the RTL after
both reviews, because at the full tone rate the lanes have no spare cycle and
an update never finished. It changes what DR-2 guarantees, as its row states,
and it has not been through a review of its own.

=========================
2. Findings of the plan
=========================

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 31 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering run and result
   * - DR-1
     - high
     - A tone arrives as 16 link beats on consecutive cycles at a single-port
       tone buffer that the lanes read every second cycle, which puts 24
       accesses into 16 cycles. A lone tone then takes about 99 cycles
       against 90, and a loaded partition 72 cycles or more a tone
       (100 M tones/s against 110).
     - An eight-word write FIFO stands in front of the tone buffer, lane reads
       take the port first, and stage 1 takes a word still waiting at the
       FIFO head by bypass.
     - ``latency`` passes (88 cycles). ``peak`` passes (113.5 M tones/s).
   * - DR-2
     - medium
     - The latency table left out the multiplier drain and last accumulate of
       stage 2 (87 to 88 cycles in truth), and an RLS chunk of up to 8 cycles
       could delay a tone on idle lanes to 92 to 96 cycles.
     - The budget is restated at 88 of 90 cycles. Tone steps take the lanes
       in every cycle that they need, RLS beats fill only the cycles left
       over, and an interrupted chain resumes from a save register outside
       the accumulate loop. Since the RLS pause, this holds for a tone that
       finds its partition free of tones. A pause starts only after 256
       cycles of waiting behind tones, holds tones under load for at most
       64 cycles, and ends as soon as the partition is empty.
     - ``latency`` measures 88 cycles on idle lanes. ``workload`` passes
       (89 cycles over the 217 tones that find their partition free, limit
       90, and 92.10 M tones/s with every subband updating). In ``latency``,
       check group ``pause latency``, a tone offered to partition 1 as soon
       as a burst of 17 tones with four pauses has left takes 88 cycles.
       Every pause of that burst ended on its beat count, so the window in
       which a pause is still running as the partition empties was not
       reached, over bursts of 12 to 26 tones.
       On the scheduler of commit e48bce4 alone, with its inputs free, it
       is proved without a depth bound that a tone arriving at an empty
       partition starts stage 1 at once or one cycle later, pause or not,
       and that no pause runs in the cycle after an empty cycle; a search
       reaches the window at step 258 (``tests/cases/dr2``). A directed run
       of the whole block with the real engine reaches it
       (``tests/cases/dr2_window``, RTL e48bce4): a pause that starts in the
       last stage 2 of a burst of five tones still runs as partition 1
       empties in cycle 1170. A tone that arrives in that cycle takes 89
       cycles, and one a cycle later 88. The burst's last tone is still in
       the block as that tone enters, so it is outside the no-contention
       condition of the limit and is checked against 90 cycles all the
       same. A tone that arrives one cycle earlier is held by the pause and
       takes 145.
   * - DR-3
     - high
     - Observation words carried no subband and were paired with probes by
       order, so one lost word or probe (a core reset between the two, for
       example) pairs every later word with the wrong probe and pulls C
       toward zero.
     - The front-end gives ``obs_subband``. Each subband keeps its two newest
       probes with their departure cycle, and a word pairs with the oldest
       probe whose age lies in a programmed window. Older probes expire,
       unmatched words are dropped and counted, and a core reset or BIST
       clears the pairing state.
     - ``pairing`` passes: a probe whose word never arrives, a word during an
       update in flight, a word outside the window, words with no probe, a
       third probe replacing the oldest, a core reset between probe and
       word, and ``RLS_EN`` at 0, with all 46 tones checked against the
       model.
   * - DR-4
     - medium
     - With gap filling, a slot swap at any single cycle splits some tone
       between old and new coefficients, which leaves its predicted coupling
       nonzero and the bench unable to tell which version the tone used.
     - Each tone latches its subband's active slot at its first stage-1 issue
       and keeps it for both stages. A swap applies from the first tone whose
       stage 1 starts after the solver's done.
     - ``rls`` passes with bursts of tones aimed at the two updating
       subbands, 3,773 tones checked against the model's coefficient
       versions over eight updates of each.
   * - DR-5
     - high
     - A precancelled probe lies in the null space of C, so P grows as
       lambda^-n on the range of C^H, overflows 16-bit storage within a few
       hundred updates, and the RLS denominator can then reach zero.
     - Probe tones leave without precancellation and x is kept as the probe
       vector. P carries an exponent for each subband and a ceiling on its
       diagonal, and every saturation is counted.
     - ``rls_long`` passes (24 updates of one subband, each checked by tones
       against the model).
   * - DR-6
     - high
     - BIST started while tones flow overwrites accepted tones but keeps their
       order-queue entries and credits, after which the next tone of that
       partition leaves out of order and its credit count stays off by one.
     - A BIST request drops ``tone_in_ready`` and waits until the order queue,
       the solver queue and every RLS engine are empty. The end of BIST
       re-initializes every partition and clears the credits, the queues and
       the probe state.
     - ``bist`` passes (requests from APB and from the TAP after each beat
       position of a tone, with an update in flight). ``bist_fault`` passes.
   * - DR-7
     - high
     - A core reset between beats of a tone leaves the hub counting beats out
       of phase and deals each later tone with the wrong tag, and the two
       cycles of synchronizer delay let a beat be accepted after the reset was
       asserted.
     - ``tone_in_first`` and ``tone_out_first`` mark the first beat. After a
       core reset the hub drops beats up to the next first beat and counts
       them, a cut tone is lost, and every accept signal falls as soon as the
       reset synchronizer asserts.
     - ``resets`` passes (reset between beats 2 and 3, beats offered from the
       first cycle after release, and a release on a clock edge).
   * - DR-8
     - medium
     - A synchronous ``trst_n`` cannot force Test-Logic-Reset with TCK
       stopped, and the TAP outputs stay unknown in the four-state reset
       simulation.
     - Reset synchronizers assert asynchronously (``DFFASRHQNx1_ASAP7_75t_R``
       behind a scan mux), and ``test_mode`` holds the clears off. The TAP's
       state and instruction registers clear directly from ``trst_n``
       (R2-5), which has no synchronizer since commit 6fc9c80.
     - ``tap`` passes (``trst_n`` with TCK stopped). The four-state reset
       simulation passes its 23 checks on the RTL and on the synthesized
       and placed netlists (RTL of commit 28c338d).
   * - DR-9
     - high
     - Every memory input needs a flat 50 ps of hold at every corner, and five
       hold buffers on each of the 1,490 memory inputs of a partition take
       543 um2, 7.8% of the cell area against the limit of 7%, before any
       scan hold buffer.
     - The memories are clocked about 50 ps ahead of their registers from an
       early tap of the partition's clock tree, which also gives the read
       path 50 ps.
     - The partition was placed, routed and extracted (RTL of commit
       28c338d). Its hold buffers take 121 um2, 1.10% of the cell area, in
       the project's layout check, and the sign-off slack check passes with
       setup met at SS and hold at +4.0 ps.
   * - DR-10
     - high
     - The sizing rule could choose L = 3 (86 cycles a tone, 84 M tones/s
       against the carrier's 92 M), and at L = 5 a fifth lane without a merge
       path cannot shorten stage 1 (80 cycles against 77).
     - ``LANES`` was restricted to 4 or 5, with the fifth lane's partial sums
       merged outside the loop. R2-6 then restricted it to 4.
     - ``peak`` and ``latency`` pass at L = 4. The first synthesis gives
       64,805 cells a partition before placement (RTL of commit 28c338d),
       against a plan of 50,000.
   * - DR-11
     - medium
     - ``tone_in_ready`` decoded from the offered subband is a combinational
       path from input to output with 833 - 417 - 417 - 25 = -26 ps of slack.
     - ``tone_in_ready`` comes only from the registered occupancy of a
       two-beat input skid, and the credit rule applies behind the skid.
     - The routed top T19a meets the budget with margin in its whole run
       S46 (``func``, ``capture`` and ``bist``): ``tone_in_ready`` has
       +115.2 ps of setup at SS and +100.2 ps of hold at FF, and the
       ``tone_in_*`` inputs +5.5 ps of setup at SS (``tone_in_data[76]``)
       and +14.8 ps of hold at FF (``tone_in_data[39]``). Flat timing F10
       gives the same input paths +4.0 ps at SS.
   * - DR-12
     - medium
     - The top's estimate of 30,000 instances leaves out the drain and output
       muxes of the link buffers and the shift hold buffers, about 36,000 in
       all.
     - The plan carries 36,000 instances. Link buffers are written a word at
       a time under clock gates, without recirculating muxes.
     - The first synthesis gives 61,398 cells in the top (23,595 of them
       registers, RTL of commit 28c338d), well above 36,000. The estimate is
       still to be corrected.
   * - DR-13
     - medium
     - The top's IR share was judged on the outline's average of 1.2 W/mm2,
       but over a partition the density is 1.66 W/mm2, and with one source
       point a bump the top alone drops about 2.8%.
     - The share is 0.5% in the partition and 1.9% in the top. Each bump is
       modelled as a 16 um pad on M9, fed at several points of the straps
       under it.
     - ir of the sign-off command: 0.33% in the partition (S20), 1.61% on
       VDD and 1.59% on VSS in the top (S25, layout T13).

=============================
3. Findings of the fixed plan
=============================

The second review worked its cases through the fixed plan. Its findings are
listed in the following table, each with the place in the RTL that carries
the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 33 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering run and result
   * - R2-1
     - high
     - An RLS chain interrupted by tones kept its partial sums in the same
       register as a tone's interrupted stage 1. When both wait at once, one
       overwrites the other and either the tone or the update is wrong.
     - Each lane has its own RLS save register beside the tone save register
       (``seaway_lane``), and a resumed chain preloads from the register of
       its owner.
     - ``rls_long`` passes with tone pairs that interrupt every update at a
       shifting phase, each later tone checked against exactly the new
       version (check group ``rls preemption``).
   * - R2-2
     - high
     - Tones that latched a slot before a swap can still be in stage 2, held
       by a full output, when the next update of the subband writes C and Q
       into that slot, and they mix two coefficient versions.
     - Each slot keeps a count of the tones that latched it and have not yet
       issued their last stage-2 step (``seaway_coef``). The RLS engine
       writes C into the idle slot only while its count is zero, and the Q
       writes that follow cannot meet a tone, because no tone latches the
       idle slot before the swap.
     - ``rls`` passes with an output stall held across a swap and the next
       update, the first tone checked against exactly the old version (check
       group ``stall across swap``).
   * - R2-3
     - high
     - A BIST request that drops ``tone_in_ready`` between beats leaves a tone
       partly accepted, which is then lost or joined to the next tone.
     - The hub lowers ``tone_in_ready`` for BIST only after the fourth beat of
       a tone already begun, or between tones.
     - ``bist`` passes with requests from APB and from the TAP after each
       beat of a tone (check group ``bist after beat``).
   * - R2-4
     - high
     - Two tones started back to back on one link deliver 32 words in 32
       cycles to a tone buffer that takes a write only every second cycle
       under lane reads, which overflows the eight-word write FIFO.
     - The hub starts tones on one link at least 32 cycles apart, which
       bounds the FIFO at eight words (specification, section 6.3) and costs
       no rate at 64 cycles a tone.
     - ``peak`` passes (113.5 M tones/s, tone data checked), with bursts
       that fill one partition's tone buffer at link rate (check group
       ``fifo burst``).
   * - R2-5
     - medium
     - With ``trst_n`` released through a synchronizer, the TAP stays in reset
       for two TCK edges after release, and an IDCODE scan that starts on the
       first edge reads wrong data.
     - The TAP's state and instruction registers and its TDO enable clear
       directly from ``trst_n`` (held off by ``test_mode``), and the TAP
       follows TMS from the first rising TCK edge after release. Its BIST
       request clears the same way since commit 6fc9c80.
     - ``tap`` passes with an IDCODE scan from the first edge after release
       (check group ``tap first edge``).
   * - R2-6
     - medium
     - At L = 5 a tone needs ceil(256/5) + 2 = 54 issue cycles and the 24
       other cycles of the budget, 78 cycles against the limit of
       256/5 + 26 = 77.2.
     - None in the design. ``LANES`` is 4 for this block, which leaves 2
       cycles of margin, and an assertion in ``seaway_part`` stops a
       simulation at its start for any other value.
     - ``latency`` passes (88 cycles at L = 4, 24 of them outside issue). No
       run sets another value.

==============================
4. Cases against the RLS pause
==============================

The three cases against the pause were run on the RTL of commit 1920f72. The
latency cases are checks of the ``latency`` run. The pause itself is watched
by a monitor bound into each partition's scheduler, which the sign-off bench
may not reach into, so ``tools/sim_pause.sh`` runs ``workload``, ``peak`` and
``latency`` with it in the simulator. The monitor checks that each pause
starts on at least 256 counted cycles, that tones are held for at most 64
cycles in any 320, and that no pause holds tones for more than 8 cycles in a
row with no request from the engine. It counts the cycles of each pause in
which tones are held and the engine takes no beat (held idle). R3-1 was fixed
afterwards in commit e48bce4 and run again. The results are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 18 46

   * - ID
     - Failing case
     - Fix
     - Covering run and result
   * - R3-1
     - A pause holds tones after the engine has nothing left to issue, such
       as the end of an update or the C writes and solve request, because
       none of its end conditions holds and it runs to 64 cycles.
     - A pause also ends when no beat waits and the engine's current step
       has issued its last beat, a flag that the sequencer gives the
       scheduler (commit e48bce4). The request alone was not used, because it
       drops for 3 to 5 cycles inside every chain. The first P blocks were
       not started beside the C writes, because both read the four RLS
       memories through one lockstep stream, and a pause now ends before the
       C writes.
     - The case held on the RTL of commit 96a6762 and is fixed on e48bce4
       (table below). With the check of 8 cycles in a row (commit 2b8cb7f),
       ``workload`` failed 54 times on the old RTL, with runs of up to 59
       cycles, while ``peak`` and ``latency`` passed. On e48bce4 the longest
       such run is 5 cycles over ``workload``, ``latency``, ``rls`` and
       ``rls_long`` (``peak`` makes no pause), and ``inject=pause_quiet``
       still makes the check fail. The sign-off bench passes all 12 runs at
       both levels.
       The partition laid out from it (P23) passes its whole sign-off run
       S43. The top T19 failed slack alone in S44, where one partition
       input missed setup by 25.1 ps, and T19a, with that cell upsized,
       passes its whole run S46.
   * - R3-2
     - A pause in one partition delays a tone whose own partition is free,
       because the collector sends tones in arrival order.
     - None in the design. The limit of 90 cycles holds for a tone that meets
       no contention, which finds no older tone of any partition in the
       block at its first beat and sees ``tone_out_ready`` high until its
       fourth beat leaves. A tone behind older tones of other partitions
       leaves in arrival order and is outside the limit.
     - The case holds, and ``latency`` and ``workload`` pass in check group
       ``held latency``. Every tone that meets no contention is within 90
       cycles (42 tones in ``latency`` and 18 in ``workload``, at most 89
       cycles in both). Tones for partitions 2 and 0, offered while only the
       last two tones of a burst into partition 1 remain and a pause of 57
       cycles holds them, each leave 1 cycle after the fourth beat of the
       tone ahead (at most 4 allowed) and take 185 cycles, 129 with no
       update. The group first required 90 cycles of these two tones and
       failed at 185 (commit 99cd102). That check was dropped once the
       condition of the limit was defined.
   * - R3-3
     - A stage 2 that runs on into a pause leaves the wait count at up to 31,
       so the next pause starts after 225 counted cycles.
     - none
     - The case does not hold. The count does not move during a pause, and
       in ``workload`` no pause of any partition starts on fewer than 256
       counted cycles, with at most 64 tone cycles held in any 320.
       ``peak`` starts no update and no pause. Both checks fail when their
       limits are raised (``inject=pause_spacing``, ``inject=pause_window``).

The figures of R3-1 before and after the fix are compared in the following
table. They come from the pause monitor in ``workload``, over all six
partitions, and from the ``latency`` and ``peak`` runs. The held idle cycles
left in the worst pauses lie inside the E and C chains, whose state words
refill after every second beat.

===============================================  ============  ============
Figure                                           96a6762       e48bce4
===============================================  ============  ============
worst pause, held idle cycles                    62            44
worst pause, held cycles with no request         59            40
longest run held with no request                 59            5
pauses                                           306           288
pauses that run to 64 cycles                     117           43
tone cycles held by pauses                       17,517        14,723
least margin before the next group               28 cycles     48 cycles
carried rate                                     92.10 M/s     92.10 M/s
tones with no contention, largest latency        18, 89        37, 89
``latency``, idle lanes and largest              88, 89        88, 89
``peak``                                         113.50 M/s    113.50 M/s
===============================================  ============  ============

======================================
5. Cases against the solver arithmetic
======================================

Cases S-1 to S-3 were run on the model and on the RTL with the testbench's
nulling and negative-pivot checks (the ``rls`` run), the solver testbench
and the model's nulling check, and case S-4 on the model alone, with its
survey of Q against the exact regularized Q, as listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 18 46

   * - ID
     - Failing case
     - Fix
     - Covering run and result
   * - S-1
     - With C of rank 1 to 3 and G near a condition number of 10^7, the
       Gauss-Jordan sweep on 24-bit mantissas leaves G^-1 wrong in the
       strong directions of C, and the column energies behind qexp cancel to
       rounding. The rank-1 set Cl[a][j] = ((a+1)(1000 + 100j), 0) kept 6.4%
       of the coupling at qexp 10, the rank-2 set 82% at qexp 8, and three
       probes from a fresh state left up to 117%.
     - The solver factors G, inverts the unit triangle and forms each Q
       value from C in two integer sums, with qexp from a first run over the
       Q values (section 4.8, commits 019b668 and 1d67018). Its floating
       values were widened to 36-bit mantissas and Z to a 20-bit block
       (commits 2e4869b to 1325db1), and under case S-2 to 48 and 26 bits.
     - The model's nulling check passes (rank 1 1.1e-4, rank 2 2.1e-4 of
       the coupling) and fails on the first model in every case. In the
       ``rls`` run no tone of the 108 probe-draw tones and 36
       proportional-row tones exceeds twice the exact regularized Q's share
       plus 2^-13 (before: 100 and 32 with the sweep, 6 and 1 with the
       factored solve at 24 and 16 bits). Sign-off runs S53 and S54.
   * - S-2
     - With the four rows of C nearly proportional and strong (four receive
       chains that see the array alike, entries up to 0.3), the first
       pivot's update of A cancels by about 2^24, and the 36-bit roundings of
       u and r_k leave the weak part of Q well short of the 2^-17 that the
       lane format needs. The coefficient set "rows 8000" kept 8.4e-3 of the
       coupling against 1.0e-3 for the exact regularized Q in lane format,
       and 162 of 2,400 proportional-row versions of the model (shape 0.3,
       probes 15,000, 12 updates) were above twice the exact Q's share plus
       2^-13, at up to 6.4 times it.
     - Floating values of 48-bit mantissas and a Z block of 26 bits, with a
       48 x 26 multiplier and a divider of 48 quotient bits (section 4.8,
       commits 598e00e to f332c1f). A solve takes 2,059 to 2,132 cycles
       against 2,370.
     - The model's nulling check passes with the proportional-row sequence at
       0.3 and "rows 8000" added (1.0 times the exact Q's share), and fails
       on the 36-bit model on "rows 8000". The ``rls`` run's strong-row
       sequence leaves 0 of 24 tones above the limit (1 of 24 on the 36-bit
       RTL), and all 168 nulling tones of the run lie within 1.05 times the
       exact Q's share. Sign-off runs S57 and S58.
   * - S-3
     - With ``EPSILON`` 0 and a probe of equal samples, the lane C has
       dependent rows and a pivot rounds below zero, but the RTL compared the
       signed pivot with an unsized, unsigned zero, so the negative pivot
       went to the divider and the solver wrote a nonzero Q (Ql[k][0] =
       (7695, 4394)), where the specification gives Ql = 0 and y = x.
     - The pivot test and the alignment's shift clamp compare signed values
       (commit c518c99). No other comparison of the RTL changes its result
       between signed and unsigned reading.
     - The ``rls`` run's negative-pivot sequence passes (8 tones with y = x;
       8 of its 15 checks failed on the previous RTL), and the solver testbench's case
       "rank 1 update, epsilon 0" gives Ql = 0 (129 errors before). Sign-off
       runs S57 and S58.
   * - S-4
     - No solver short of exact arithmetic keeps the coupling left within
       twice the exact regularized Q's share plus 2^-13 on every lane C. On
       a lane C of rows alike (``tests/cases/checks/q_tie.txt``, ``EPSILON``
       256) one exact value lies 0.0002 LSB from a rounding tie, and the
       solver's Ql, which equals the rounded exact Q in 127 of 128 values,
       keeps 3.7e-3 of the coupling against 4.4e-4. Below ``EPSILON`` 64 the
       roundings of the factorization grow with the condition number of G:
       on a rank-2 set at ``EPSILON`` 1
       (``tests/cases/checks/q_weak_epsilon_1.txt``) Ql[0][0] lies 150 LSB
       from the exact Q.
     - Section 4.8 bounds each Ql value against the exact regularized Q
       instead, by 2 + 1024 / ``EPSILON`` units for ``EPSILON`` of 64 or
       more, and the interface specification's section 5.2 allows no
       smaller ``EPSILON``. No RTL changed.
     - Model survey M04: 4.8 million solves at ``EPSILON`` 64 to 65535,
       worst 6.11 units at 64 (limit 18); local search M05: worst 7.57 at
       64, 2.72 at 256 and 1.28 at 65535 (``runs/model-q-precision.rst``).
       ``make check-cases`` passes the first set (0.50) and fails the
       second (150.1 against 18).

=======================
6. Budgets found sound
=======================

The reviewers recomputed the following and found them sound: the memory
capacities (240 of 256 words, two slots of 32 words, eight buffers of 16
words), the macro area of 11,008 um2 a partition, the lane occupancy at the
carrier rate (7,756 spare cycles a symbol against three updates of about 600
cycles), the depth of the order queue, the March C- pass lengths, the outline
arithmetic (within 1 um), the spine tracks, and the memory read and the 48-bit
accumulate loop within one cycle.
