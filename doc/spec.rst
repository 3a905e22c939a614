.. ----------------------------------------------------------------------------
.. spec.rst  Seaway-SIC specification, floorplan and clocking
.. ----------------------------------------------------------------------------

##########################
Seaway-SIC specification
##########################

=========
1. Design
=========

Seaway-SIC is the per-tone self-interference precancellation precoder of the
SBFD radio unit. The radio transmits on 32 chains in the downlink subbands,
while four receive chains on a separate panel take the uplink subband. Each
downlink tone vector x (32 complex samples, 16-bit I and Q) leaves the block
as

    y = x - Q(Cx),

where C is the 4x32 coupling estimate of the tone's subband and
Q = C^H (CC^H)^-1. The coupling predicted into the receive chains then sums to
zero. One block serves one 100 MHz carrier of 3,276 tones a symbol in 18
subbands of 182 tones. It is built in ASAP7, signed off at SS (0.63 V, 100 C)
and FF, with a core clock of 1.2 GHz (0.833 ns).

The top deals tones to six identical partitions and collects them in arrival
order. Each partition owns three subbands and holds four complex
multiply-accumulate lanes, a recursive-least-squares (RLS) engine that borrows
the lanes between tones to update C from probe observations, and nine SRAMs.
The top also holds the solver that rebuilds Q after each update, the
registers, the TAP and the BIST controller.

1.1 Levels and names
--------------------

The design has two hardened levels, the top ``seaway`` and the partition
``seaway_part`` (instances ``u_part0`` to ``u_part5``). These names, and those
of the clocks, resets and modes below, are fixed because the sign-off limits
use them. The sizing parameter is ``LANES`` of ``seaway_part``, set to 4. The
ports, transfers and registers of the top are specified in the Seaway-SIC
interface specification.

=========================
2. Precoding and schedule
=========================

2.1 Precoding
-------------

Each tone costs 256 complex multiply-accumulates in two stages. Stage 1 forms
the 4-vector z = Cx, four dot products of length 32. Stage 2 forms each
y_k = x_k - sum_i Q_ki z_i, 32 dot products of length 4. Both stages use the
coefficients of one slot (section 3.3), and their arithmetic is given in
section 4.3.

A tone flagged as a probe (``tone_in_probe``) leaves without precancellation
(y = x), and its x is kept as a probe vector. All tones leave with y = x
while ``PRECANCEL_EN`` is 0.

2.2 Lanes and schedule
----------------------

A lane is one complex multiplier (16 x 16 bits, three pipeline stages) and one
accumulator of 48 bits for I and for Q. The accumulate loop is exactly one
48-bit add and its 2:1 start mux, which selects the running sum or a preload
value, and its operands come from registered memory reads. An idle beat
leaves a zero product, so the accumulator needs no hold mux.

The scheduler issues steps at least two cycles apart. A step reads one word
of the tone (two samples) and one coefficient word, and gives each lane two
beats. In stage 1 lane i forms row i of Cx, 16 steps of two terms. In stage 2
lane l forms y for rows 4m + l, a chain of four terms over two steps, for
m = 0 to 7. Each stage therefore takes 16 steps or 32 cycles, and a partition
starts a tone every 64 cycles. The cycle left free between the reads of two
steps carries the writes of the tone buffer and of the coefficient memories.

The scheduler serves tone stage 2 first, then tone stage 1. Stage 2 of a tone
can start seven cycles after its last stage-1 step, when the rounded Cx is
written just in time for its first beat, and only while the partition holds
the egress credit. A tone that finds the lanes idle runs both stages with
that gap between them. Under load the scheduler fills the gap with the first
stage-1 steps of the next tone, and at most two tones are between their first
stage-1 step and their last stage-2 step at once. When stage 2 of the older
tone interrupts the stage 1 of the younger, the younger tone's partial sums
are held in the lane's tone save register outside the loop and preloaded
when its stage 1 resumes.

Outside a pause (below), the RLS engine uses the lanes only in cycles that
no tone step needs. Its beats keep off every cycle that carries a tone beat
and the cycle before one, so a chain is interrupted at once when a tone step
issues. An interrupted chain resumes at least three cycles after its last
beat and preloads its partial sums from the lane's RLS save register. This
register is separate from the tone save register, because a chain can be
interrupted by the stage 2 of one tone while the stage-1 sums of the next
tone are waiting, and each of them must resume from its own sums.

At the full tone rate a partition issues a tone step in every second cycle
and leaves the engine no cycle at all, so an update would never finish. The
scheduler therefore pauses tones for the engine by the rule of the following
table.

=================  ==========================================================
Item               Rule
=================  ==========================================================
wait count         counts the cycles in which the engine requests the lanes
                   and is refused while the partition holds a tone (waiting,
                   or between its first stage-1 step and its last stage-2
                   step). A beat taken between tones does not clear it.
count cleared      in every cycle in which the partition holds no tone and no
                   pause runs, and when a pause starts
pause start        on the 256th counted cycle
during the pause   no stage-1 step issues, for a new tone or for one already
                   begun, and no stage 2 starts. A stage 2 already started
                   runs to its last step, because its chain has no save
                   register.
pause end          when the engine has taken 32 beats in the pause, after 64
                   cycles, when no beat waits and the engine's current step
                   has issued its last beat, or when the partition holds no
                   tone, whichever comes first. A tone that arrives at a
                   partition holding no tone is never held.
=================  ==========================================================

A step has issued its last beat while its results drain (U, V, C and P) and
while E waits for the reciprocal. A pause starts only while a beat waits, so
it ends within the step in which it started, and never holds tones through
the drain, the C writes and solve request that follow the C step, or the end
of an update. The engine's request alone cannot mark the end of a step,
because it drops for 3 to 5 cycles inside a chain while the state words
refill.

A stage 1 cut by a pause resumes from the tone save register, as after a
stage-2 interruption. A tone that reaches a partition holding no tone finds
the count cleared, and it holds the partition for about 70 cycles, far short
of 256, so a lone tone never starts a pause. The costs of the pause to rate
and latency are derived in sections 2.3 and 2.4.

2.3 Rates
---------

The throughput follows from the tone period, as derived in the following
table.

=======================================  ===============================================
Figure                                   Value
=======================================  ===============================================
tone period of a partition               256 / 4 = 64 cycles
peak rate of the block                   6 x 1,200 MHz / 64 = 112.5 M tones/s
carrier rate                             3,276 tones / (42,700 x 0.833 ns) = 92.1 M tones/s
lane cycles for tones, a symbol          546 tones x 64 = 34,944 of 42,700 (82%)
lane cycles left for updates, a symbol   7,756
=======================================  ===============================================

Both rates meet the limits of section 3.1 of the interface specification.
The ``peak`` run of the testbench measures 113.5 M tones/s over its window,
which meets the limit of 110. The ``workload`` run carries 92.1 M tones/s
with every subband updating once a symbol, and all 3,295 of its tones match
the model. Both runs are of commit 73859d6.

With tones spread evenly at the carrier rate, a partition holds each tone for
about 70 of the 78 cycles between its tones, empties between them, and never
pauses. Pauses come from bursts, such as the groups of 91 tones that the
``workload`` run offers back to back, which give each partition about 15
tones, close to 1,000 cycles of work, at once. A pause takes at most 64 lane
cycles from the tones, less the cycles in which a stage 2 runs on. The
following table derives the cost for a symbol in which every pause ends on the
engine's 32nd beat or at the end of a step, with the update cost of section
3.2.

=============================================  ==========================================
Figure                                         Value
=============================================  ==========================================
beats of three updates                         3 x 658 = 1,974
pauses, at most                                3 x 22 = 66
lane cycles taken from tones, at most          66 x 64 = 4,224
lane cycles for tones and pauses               34,944 + 4,224 = 39,168 of 42,700
=============================================  ==========================================

A pause that ends on its 64-cycle limit gives the engine fewer beats, and the
table does not bound a symbol of such pauses. Each pause of up to 64 cycles is
followed by at least 256 cycles without one, so a saturated partition keeps at
least 256/320 = 80% of its lane cycles for tones, 15 M tones/s, while an
update waits. The carrier rate with updates therefore rests on the
``workload`` run.

2.4 Latency
-----------

The latency limit is 256/L + 26 cycles, 90 cycles at four lanes, for a tone
that meets no contention, measured as section 3.1 of the interface
specification defines. Such a tone finds no older tone anywhere in the block
when its first beat is transferred, and ``tone_out_ready`` stays high. A tone
that follows older tones of other partitions leaves behind them in arrival
order, since the collector keeps it, and its latency includes theirs. The
following table derives the latency of a tone that meets no contention, with
the beats offered on consecutive cycles. Edge 0 transfers the first beat at
``tone_in``.

============================================================  ======  ======
Step                                                          Cycles  Edge
============================================================  ======  ======
beats 1 to 3 into the input skid, fourth beat seen            3       3
link start, first word in the hub's link register             1       4
partition input register                                      1       5
stage 1 issue, 16 steps                                       32      37
multiplier drain, last accumulate, rounding of Cx             5       42
stage 2 issue, 16 steps                                       32      74
memory read, operand register, multiplier, last accumulate    7       81
scale, subtract and saturate, egress register                 3       84
collector port register and buffer                            2       86
output register                                               1       87
transfer of the fourth beat at ``tone_out``                   1       88
total                                                         88
============================================================  ======  ======

The ``latency`` run measures 88 cycles on idle lanes, which agrees with the
table, and at most 89 cycles over its 42 tones that meet no contention. The
``workload`` run measures at most 89 cycles over its 37 such tones, within
the limit of 90 (testbench of commit d04bdbf, RTL of commit e48bce4, run
S46). The hub starts a tone on its link only when all four beats are in, so
a sender that leaves gaps between the beats adds them to the latency.

Outside a pause the RLS engine never takes a cycle that a tone step needs
(section 2.2), and a busy engine leaves the table unchanged. A pause starts
only after the partition has held tones for at least 256 cycles, so a tone
that finds its partition free never sees one begin. Under load a pause holds
every tone in the partition for at most 64 cycles, and the next pause needs
256 more counted cycles, so a tone waiting behind others loses at most 64
cycles in any 320.

A pause ends as soon as the partition holds no tone, and it holds no tone
that arrives at an empty partition. A pause that starts while the last tone
of a burst is in stage 2 therefore cannot delay a tone that arrives after the
burst has left, which would otherwise wait up to 63 cycles (151 cycles in
all). The ``latency`` run offers a tone to partition 1 as soon as a burst
with four pauses has left, and it takes 88 cycles, but each of those pauses
ended on its beat count. In the directed window run, a pause that starts in
the last stage 2 of a burst of five tones still runs as the partition
empties, and a tone that arrives in that cycle takes 89 cycles.

Each link crosses the top in one cycle, from the hub's link register to the
partition's input register and from the partition's egress register to the
collector's port register. The longest of them, the ingress link to S3 and
the egress link from W1, run about 1.2 mm. A second register on either would
cost one cycle, and on both would use the whole margin.

``LANES`` is 4 for this block, and no other value is supported. An assertion
in ``seaway_part`` stops a simulation at its start for any other value. With
three lanes a tone takes ceil(256/3) = 86 cycles, which gives 6 x 1,200 / 86 =
84 M tones/s, below the carrier rate. With five lanes each stage-1 row must be
split between its own lane and the fifth, whose partial sums are added outside
the loop. A tone then takes ceil(256/5) + 2 = 54 issue cycles. With the 24
cycles of the table that lie outside issue, that is at least 78 cycles against
the limit of 256/5 + 26 = 77.2.

=======================
3. Coefficient updates
=======================

3.1 Probes and observations
---------------------------

The uplink front-end returns for each probe an observation word r, tagged with
the probe's subband. A partition keeps the two newest probes of each subband
with the cycle of their departure, and an observation pairs with the oldest
kept probe whose age lies in the window set by ``AGE_MIN`` and ``AGE_MAX``. A
subband holds at most one update in flight, from the pairing until the
solver's done. A probe's vector stays in the partition's eight-slot probe
buffer from its arrival until the E chain of its update has read it, or until
the probe expires. A core reset and the end of BIST clear the kept probes.
The pairing rules, with the order of expiry, departure and observation within
a cycle, are given in sections 4 and 7.2 of the interface specification.

3.2 RLS update
--------------

With P the 32x32 inverse correlation matrix of the subband, p the probe
vector and lambda the forgetting factor, an update computes

* u = Pp and s = p^H u,
* k = u / (lambda + s),
* e = r - Cp,
* C = C + e k^H,
* P = (P - k u^H) / lambda.

P is held as 16-bit I and Q with one exponent a subband and a ceiling on its
diagonal, and C at full precision as 32-bit I and Q. All multiplies run on
the lanes as chains that the RLS engine issues. The engine holds the
sequence, one serial divider for the reciprocal, the scaling and the address
generation. The chains and their rounding are given in sections 4.4 to 4.7.

An update runs the chains U, S, E, K, V and C of section 4.4 in that order,
with the reciprocal formed by the divider while E runs. The engine then
writes the rounded C into the idle coefficient slot of the subband as 16
words, requests a solve, and updates P last. When more than one subband of a
partition has a paired observation waiting, the lowest subband goes first.

An update costs 2,432 multiply-accumulates. As issued on four lanes it takes
658 beats: 256 for U, 32 for S on one lane, 33 for E, 8 for K, 9 for V, 32
for C and 288 for P, because S runs on one lane and P computes whole 4x4
blocks on and above the diagonal (36 blocks of 8 beats). On idle lanes an
update is estimated to take about 1,330 cycles from start to end, and three
updates a symbol take about 1,970 of the 7,756 spare lane cycles. The engine
runs one update at a time, and at the carrier rate an update is estimated to
take about 4,000 cycles. In a partition saturated with tones the engine takes
its beats in pauses only (section 2.2), 32 at a time after each 256 counted
cycles, and a pause that reaches the end of a step ends there. An update then
needs at most 22 pauses (8 for U, 3 for S and E, 1 for K and V, 1 for C and
9 for P). When each of them ends on its 32nd beat or at the end of a step,
the update takes at most 22 x 320 = 7,040 cycles, plus the cycles in which
its steps drain. Three updates take about half a symbol. No run has measured
these durations yet.

The shift and clamp that round each chain result are decoded a cycle ahead,
from the tag of the result still in the lanes' sum stage, which keeps the tag
decode off the path into the shifter.

3.3 Coefficient slots and the swap
----------------------------------

Each subband has two coefficient slots, each holding C and Q for the lanes.
One slot is active, and the other is idle. Each tone latches its subband's
active slot at its first stage-1 issue and uses that slot for both stages.
When the solver signals done and its last Q words have reached the memory, the
idle slot becomes the active slot for the first tone whose stage 1 starts
after that. Each tone is thus computed entirely with one version of the
coefficients.

Each slot keeps a count of the tones that latched it and have not yet issued
their last stage-2 step. The count rises at a tone's first stage-1 step and
falls at its last stage-2 step, and it never exceeds two. The RLS engine
writes C into the idle slot only while the count of that slot is zero.
After a swap, tones that latched the old slot can still be in stage 2, held
by a full output, when the next update of the subband is ready to write, and
that update then waits. The solver's Q writes into the same slot need no such
wait, because the C writes before them found the count at zero and no tone
latches the idle slot until the swap.

3.4 Solver
----------

The solver in the top serves solve requests in arrival order. For each
request it reads the rounded C three times from the partition's idle slot.
The first pass forms G = CC^H + epsilon I, a 4x4 Hermitian matrix. The solver
then factors G, and the second pass forms Q = C^H G^-1 row by row from C and
the factors, once to find its exponent and once to write it into the same
idle slot. Its arithmetic is given in section 4.8.

Because each subband updates once a symbol at the carrier rate, the solver must
finish 18 solves a symbol, one every 42,700 / 18 = 2,370 cycles. The solver
has one complex multiplier of 48 x 26 bits, which forms a 48 x 48 product in
two beats, and a serial divider, and a solve takes at most about 2,160 cycles
(section 4.8). Its request queue holds 18 entries, one a subband, and even a
full queue is served within 18 x 2,160 = 38,880 cycles, 0.91 of a symbol.

=============
4. Arithmetic
=============

4.1 Rules
---------

All arithmetic is on two's-complement integers and is bit-exact. Complex
values are pairs (I, Q), and rounding, saturation and shifts act on I and Q
separately. A complex product is exact, (a + jb)(c + jd) = (ac - bd) +
j(ad + bc), and conj(c + jd) = c - jd. Sums of exact products are exact, so
the order of summation never matters. The following functions are used.

* R(v, s) = floor((v + 2^(s-1)) / 2^s) for s >= 1, which rounds half up by an
  arithmetic shift. R(v, 0) = v, and R(v, s) = v * 2^(-s) for s < 0. R is not
  odd at ties, so a negated or conjugated value is rounded as written below and
  is not formed by negating a rounded value.
* SN(v) clamps v to [-2^(N-1), 2^(N-1) - 1] (S16, S24, S26, S32).
* SNs(v) clamps v to the symmetric range [-(2^(N-1) - 1), 2^(N-1) - 1]. It is
  used wherever a stored value is later conjugated, to keep the conjugate in
  the same width.
* bitlength(v) is the number of bits of v >= 0, with bitlength(0) = 0.
* ceil(v) rounds toward plus infinity, also for negative v.

4.2 Formats
-----------

The stored and registered quantities are listed in the following table. Each
true value is given in terms of the stored integer, and the widths apply to I
and to Q alike.

======================  ============================  ===================  ==========================
Quantity                Held in                       Bits                 True value
======================  ============================  ===================  ==========================
x, y                    ports, tone buffer            16                   x * 2^-15
p (probe vector)        probe buffer                  16                   p * 2^-15
r (observation)         observation port              16                   r * 2^-15
Cf (full C)             RLS memory                    32                   Cf * 2^-30
Cl (lane C)             coefficient slot              16                   Cl * 2^-15
Ql (lane Q)             coefficient slot              16                   Ql * 2^(qexp - 15)
qexp                    slot register                 4 unsigned, 0-14
Pm (P)                  RLS memory                    16                   Pm * 2^-(15 + pexp)
pexp                    RLS register, a subband       4 unsigned, 0-15
dmax                    RLS register, a subband       16 unsigned          largest diagonal of Pm
um (u = Pp)             RLS memory 1, scratch         16                   um * 2^-(14 + pexp)
vm (u / lambda)         RLS memory 1, scratch         16                   vm * 2^-(14 + pexp)
km (k)                  RLS memory 0, scratch         16                   km * 2^-15
em (e)                  RLS register, 4               16                   em * 2^-15
dn (denominator)        RLS register                  48 unsigned          dn * 2^-(29 + pexp)
nd                      RLS register                  6 unsigned, 21-47    bitlength(dn)
rm (reciprocal)         RLS register                  16, real, positive
L (``LAMBDA``)          setting                       16 unsigned          L * 2^-15
Li (``LAMBDA_INV``)     setting                       16 unsigned, < 2^15  Li * 2^-14
E (``EPSILON``)         setting                       16 unsigned,         E * 2^-30, units of G
                                                      at least 64
G                       solver                        38                   G * 2^-30
A, r_k, u, V, T         solver, floating              48, exponent 9       m * 2^x
Tb (aligned T)          solver                        48, exponent a       Tb * 2^xt_j
                                                      column
Vb (aligned V)          solver                        48, exponent a row   Vb * 2^xv_i
Z (C^H T)               solver                        67                   Z * 2^xt_j
Zb (rounded Z)          solver                        26, exponent a       Zb * 2^zx_k
                                                      tone column
acc (Q before Ql)       solver                        77                   acc * 2^xq
======================  ============================  ===================  ==========================

``P_INIT`` and ``P_CEILING`` are mantissas of P. The real values Li and rm
enter the lanes as the complex operands (Li, 0) and (rm, 0).

4.3 Precoder
------------

A slot holds Cl (4x32), Ql (32x4) and qexp. A tone x is precoded as follows.

* A_i = sum_j Cl[i][j] x_j, and z_i = S16(R(A_i, 15)).
* B_k = sum_i Ql[k][i] z_i, and y_k = S16(x_k - R(B_k, 15 - qexp)).

A probe tone, and any tone while ``PRECANCEL_EN`` is 0, leaves with y = x.
After initialization each slot holds Cl = 0, Ql = 0 and qexp = 0, which gives
y = x.

4.4 RLS chains
--------------

The state of a subband is Pm (32x32, Hermitian), pexp, dmax and Cf (4x32).
Initialization sets the diagonal of Pm to (``P_INIT``, 0), all other entries
and Cf to 0, pexp to 0 and dmax to ``P_INIT``. An update takes the paired
probe p and observation r.

A chain computes acc = preload + sum over its beats of a * b, with b
conjugated and the product negated where the table says so, exactly in 48
bits. The chains of an update are listed in the following table in the order
in which their results are needed. Any mapping of chains to lanes gives the
same result.

=====  ===========================  =========  =======  ======  ======  ==========  ============================
Step   Chains                       a          b        conj b  negate  preload     result
=====  ===========================  =========  =======  ======  ======  ==========  ============================
U      32 of 32 beats (row i)       Pm[i][j]   p_j      no      no      0           um_i = S16(R(acc, 16))
S      1 of 32, lane 0              um_j       p_j      yes     no      (see 4.5)   dn0 = I part of acc
K      32 of 1                      um_j       (rm, 0)  no      no      0           km_j = S16(R(acc, nd - 16))
V      32 of 1                      um_j       (Li, 0)  no      no      0           vm_j = S16(R(acc, 14))
E      4 of 32 (row i)              Cl[i][j]   p_j      no      yes     r_i * 2^15  em_i = S16(R(acc, 15))
C      128 of 1                     em_i       km_j     yes     no      Cf[i][j]    Cf'[i][j] = S32(acc)
P      528 of 2 (i <= j), beat 1    Pm[i][j]   (Li, 0)  no      no      0           Pm'[i][j] (section 4.6)
P      528 of 2, beat 2             km_i       vm_j     yes     yes
=====  ===========================  =========  =======  ======  ======  ==========  ============================

In E, Cl[i][j] = S16(R(Cf[i][j], 15)) is formed from the Cf of the update
before, as it is read. Its preload enters as a first beat, the product of r_i
and -2^15 negated, so that no preload register is needed. S is preloaded
with L * 2^(14 + pexp) and runs on lane 0 alone. The chains run in the order
U, S, E, K, V, C, and the reciprocal of section 4.5 is formed while E runs
(up to 26 cycles of normalizing shifts and 16 of division). The engine then
writes the new lane coefficients Cl'[i][j] = S16(R(Cf'[i][j], 15)) as 16
words into the idle slot and requests a solve. P runs last, and
``evt_update_done`` pulses at its end. V overwrites um only after K has read
it.

The update needs 2,432 multiply-accumulates. P is computed in whole 4x4
blocks on and above the diagonal, 576 chains of which the 48 below the
diagonal are discarded, so the engine issues 2,528 multiply-accumulates in
658 beats of the four lanes.

4.5 Denominator and reciprocal
------------------------------

The denominator lambda + p^H u and its reciprocal are formed as follows::

    dn0 = p^H u + L * 2^(14 + pexp)              I part of the S chain
    dn  = max(dn0, 2^20)
    nd  = bitlength(dn)                        21 <= nd <= 47
    d   = dn >> (nd - 24)      if nd >= 24     truncated
          dn << (24 - nd)      if nd < 24      so 2^23 <= d < 2^24
    rm  = min(32767, floor(2^38 / d))          2^14 <= rm <= 32767

The reciprocal comes from a restoring divider with a 25-bit remainder, one
quotient bit a cycle for 16 cycles::

    rem = 2^22, q = 0
    for b = 15 down to 0:
        rem = 2 * rem
        if rem >= d: rem = rem - d, q = q + 2^b
    rm = min(q, 32767)

The clamp of dn is reached only with ``LAMBDA`` below 64. With rm * 2^-(nd+14)
close to 1/dn, the K chain gives k = u / (lambda + p^H u).

4.6 P update, exponent and ceiling
----------------------------------

P is computed for i <= j only. The lower triangle is stored as the conjugate
of the upper, Pm'[j][i] = conj(Pm'[i][j]), and the diagonal is real. A P that
is not exactly Hermitian would carry an anti-Hermitian part growing by
1/lambda every update.

The shift sh of the P chain is chosen before the chain starts, from dmax and
the settings. A larger pexp means a smaller P.

* g = R(dmax * Li, 14) predicts the largest new diagonal.
* If g > ``P_CEILING``, then sh = 15 and pexp decreases by 1. At pexp = 0 it
  stays 0, and the update is flagged saturated.
* Otherwise, if 4g <= ``P_CEILING`` and pexp < 15, then sh = 13 and pexp
  increases by 1.
* Otherwise sh = 14 and pexp is kept.

With acc = Pm[i][j] * Li - km_i * conj(vm_j) from the P chain, the new entries
are

* Pm'[i][j] = S16s(R(acc, sh)) for i < j, and
* Pm'[i][i] = (min(max(R(I(acc), sh), 0), 32767), 0) on the diagonal.

dmax' is the largest I part of the new diagonal. The true diagonal therefore
never exceeds ``P_CEILING`` * 2^-15, and the gain k stays below 0.5 in
magnitude.

4.7 Saturation
--------------

An update is flagged saturated when any of the following clips: um, km, vm or
em (S16), the clamp of dn, Cf' (S32), an entry of Pm' (S16s off the diagonal,
or the diagonal's clamp to [0, 32767]), or the ceiling at pexp = 0.
``evt_p_saturated`` pulses once at the end of a flagged update. The rounding
of Cl' and rm = 32767 from q = 32768 are not counted.

4.8 Solver
----------

The solver computes Q from the lane coefficients Cl (4x32) of the idle slot.
After the first few updates C has rank 1 to 3, and G then reaches a condition
number of about 10^7. An explicit G^-1 holds the strong directions of C about
2^27 below its largest entries, where a floating format keeps only its low
bits, so the solver never forms G^-1. It factors G, and each value of Q is formed from C and the
factors by two integer products, so that the strong directions are solved to
the precision of the factors.

Pass 1 forms the Gram matrix for a <= b, exactly in 38 bits::

    G[a][b] = sum_j Cl[a][j] * conj(Cl[b][j])
    G[a][a] = (I(G[a][a]) + E, 0)

If all diagonals of G are 0 before E is added (Cl all zero), then Ql = 0 and
qexp = 0, and pass 2 sends zeros.

A floating value is a complex mantissa m of 48-bit signed I and Q with a 9-bit
signed exponent x, and stands for m * 2^x. Zero is m = 0 with x = 0. The
solver uses the following operations, where abs() is the magnitude of an
integer and bits(v) is the bit length of max(abs(vI), abs(vQ))::

    N(v, x)           t   = max(abs(vI), abs(vQ)), zero if t = 0
                      sh  = bitlength(t) - 47
                      m   = R(v, sh)
                      if max(abs(mI), abs(mQ)) >= 2^47: sh = sh + 1, m = R(v, sh)
                      result (m, x + sh)
    Mul(a, b)         N(a.m * b.m, a.x + b.x)
    F(c, a, b, sign)  p   = sign * a.m * b.m, xp = a.x + b.x
                      top = max(c.x + 48 if c is not zero, xp + 96 if p is not zero)
                      lo  = top - 104
                      cc  = c.m * 2^(c.x - lo)
                      pp  = p * 2^(xp - lo)
                      result N(cc + pp, lo)

N normalizes an exact complex integer v at exponent x, so that the larger of
abs(mI) and abs(mQ) lies in [2^46, 2^47 - 1]. Mul rounds the exact 97-bit
product once. F forms c + sign * a * b with one rounding, and is zero when c
and p are both zero. In F the operands shifted to the right lose their low
bits by floor, without a sticky bit, and the sum fits 106 bits. A real F sets
the Q part of cc + pp to 0 before N. The conjugate negates mQ and keeps x.
The value one is ((2^46, 0), -46).

The reciprocal of a positive real pivot d, whose I mantissa dI lies in
[2^46, 2^47), comes from a restoring divider that starts from rem = 2^45 and
forms 48 quotient bits, q = floor(2^93 / dI). If q = 2^47 the reciprocal is
((2^46, 0), -92 - d.x), and otherwise ((q, 0), -93 - d.x).

The factorization G = U^H D U, with U unit upper triangular, starts from
A[a][b] = N(G[a][b], 0) for a <= b and runs in place. For k = 0, 1, 2 and 3
in turn::

    d        = A[k][k]                          singular if dI <= 0
    r_k      = reciprocal(d)
    u_i      = Mul(A[k][i], r_k)                i > k
    A[i][j]  = F(A[i][j], conj(u_i), A[k][j], -1)   k < i <= j, real F if i = j
    A[k][i]  = u_i,  A[k][k] = r_k

Rows and columns below k are left as they are. The inverse V = U^-1 is unit
upper triangular and is formed in place of U, for the columns j = 3, 2 and 1
in that order, and in each column for i = j - 1 down to 0::

    t        = 0, then t = F(t, U[i][m], V[m][j], -1) for m = i + 1 to j,
               with V[j][j] = one
    V[i][j]  = t

Then G^-1 = V D^-1 V^H = T V^H with T = V D^-1, whose entries are
T[a][j] = Mul(V[a][j], r_j) for a < j and T[j][j] = r_j. Each column j of T is
brought to its largest exponent xt_j over the nonzero entries, and each row i
of V (V[i][i] = one and V[i][j], j > i) to its largest exponent xv_i::

    Tb[a][j] = R(T[a][j].m, xt_j - T[a][j].x)
    Vb[i][j] = R(V[i][j].m, xv_i - V[i][j].x)

Pass 2 forms the values of Q for each tone column k = 0 to 31 in two exact
integer sums. The first gives row k of C^H T, whose four values are rounded to
26-bit mantissas at one exponent zx_k, the largest of bits(Z[k][j]) + xt_j
over the nonzero Z[k][j], less 25. The second multiplies by V^H::

    Z[k][j]   = sum over a <= j of conj(Cl[a][k]) * Tb[a][j]
    Zb[k][j]  = S26(R(Z[k][j], zx_k - xt_j))
    acc[k][i] = sum over j >= i of Zb[k][j] * conj(Vb[i][j])

acc[k][i] stands for Q[k][i] at the exponent xq = zx_k + xv_i + 15. Pass 2
runs twice. The first run only finds the slot exponent, the smallest value
that every Q value lies below, and the second rounds each value into Ql::

    qexp     = min(14, max(0, bits(acc[k][i]) + xq over the nonzero acc))
    Ql[k][i] = S16(R(acc[k][i], qexp - 15 - xq))

Ql clips only by the rounding of an extreme value. Ql[k][i] is sent as value
n = 4k + i, and qexp with ``cin_done``. When Cl is all zero or a pivot has
dI <= 0, the result is Ql = 0 and qexp = 0, and the subband's tones leave with
y = x.

The weak directions of C set the widths. When the rows of C are nearly
proportional, the first pivot's update of A cancels by about the ratio of the
largest diagonal to E (2^24 for rows at 0.3 of full scale), while the lane
format of Q needs the weak part of Q to about 2^-17. The roundings of u and
r_k therefore need about 41 bits there, and up to 47 bits for a Cl at full
scale. Zb holds the strong part of a tone column at the exponent of the weak
parts, which are larger by about the ratio of the strong to the weak singular
value of C over E, and 26 bits keep the strong part to the precision that
the lane format needs.

For ``EPSILON`` of 64 or more, each Ql value differs in I and in Q by at
most 2 + 1024 / ``EPSILON`` from the exact regularized Q,
C^H (C C^H + epsilon I)^-1 of the lane C, in units of 2^(qexp - 15): by at
most 18 at 64, 6 at 256 and about 2 for large values. The part that falls
with ``EPSILON`` comes from the roundings of the factorization, whose effect
on the weak directions of C grows with the condition number of G. The
coupling left is not bounded by that of the exact Q in lane format, because
for a nearly rank-deficient C one unit of a single value can change it
nearly tenfold. Below 64 the roundings can put Ql far from C^H G^-1, and
smaller values are not allowed (the interface specification, section 5.2).

A solve takes 2,059 cycles with the partition's reads answered in 8 cycles,
and up to 2,132 with each read up to 6 cycles later (the solver testbench,
``make check-solver``). The multiplier has seven stages, and a dependent
floating operation waits 16 cycles for its operand. The divider forms a
reciprocal in 48 cycles. Each run of pass 2 reads C again and takes 20
integer products a tone column.

===========
5. Top
===========

5.1 Hub
-------

The hub takes a 256-bit beat a cycle into a two-beat input skid.
``tone_in_ready`` comes only from the skid's registered occupancy, because a
decode of the offered subband would be a combinational path from input to
output with 833 - 417 - 417 - 25 = -26 ps of slack. The skid writes the
offered beat into its tail slot in every cycle in which ``tone_in_ready`` is
high, and a beat that is not taken is written over, so the skid's clock-gate
enables come from registers only. The partition is decoded from the subband
once the beat is in the skid. The skid's occupancy is held as two level flags
(one or more beats, two beats), and both next values are prepared from
registers, so ``tone_in_valid`` only selects between them in the last gate
before the flags. Behind the skid a tone moves into its
partition's link buffer (1,024 bits) only when the partition holds a
tone-buffer credit and the buffer is free. The buffer is written a 64-bit word
at a time under clock gates, without recirculating muxes, and is drained over
the 64-bit ingress link. Tones for different partitions thus enter at full
rate.

The hub starts tones on one link at least 32 cycles apart, which keeps the
partition's write FIFO within its eight words (section 6.3). A partition needs
a tone only every 64 cycles, so the spacing never lowers the sustained rate.

The partition number and subband of each tone enter a 64-entry order queue
when the tone is committed to a link buffer. A partition has at most nine
tones in the block at once (eight holding a tone-buffer credit and one leaving
through the collector), 54 in all, and the queue cannot fill.

Beats outside a tone, as after a core reset, are accepted, dropped and
counted. A BIST request lowers ``tone_in_ready`` only at a tone boundary. If
the first beat of a tone has been accepted, the skid still takes the
remaining beats, and ``tone_in_ready`` falls after the fourth. It then stays
low until the run has ended and the partitions have initialized again.

5.2 Ingress link
----------------

The hub sends a tone to a partition as 16 beats on consecutive cycles, with
``tin_first`` on beat 0 and the local subband and probe flag on every beat.
Beat w carries samples 2w and 2w+1. The hub keeps a credit count for each
partition, which starts at 0 after reset, adds one for each ``tin_credit``
pulse and subtracts one for each tone committed to the link buffer. A tone
starts on the link when all four of its beats have been accepted and 32 cycles
have passed since the previous first beat on that link. Beats still in the
skid then move into the buffer ahead of the drain. After initialization a
partition sends exactly eight ``tin_credit`` pulses, one a cycle, and then one
whenever a tone-buffer slot is freed.

5.3 Egress link and collector
-----------------------------

A partition sends each tone's y as 16 beats in order, not necessarily
consecutive, with ``tout_first`` on beat 0. It starts a tone's stage 2 only
while it holds the egress credit, which is 1 after reset, falls at the start
of stage 2 and returns with each ``tout_credit`` pulse. The collector holds one
1,024-bit buffer for each partition. It sends the head tone of the order queue
on ``tone_out``, each 256-bit beat as soon as its four words are in, and
pulses ``tout_credit`` when the fourth beat has left the buffer. A tone cut by
a core reset is never completed.

The output register's clock gate opens for every complete beat, and a mux
holds the register while ``tone_out_ready`` is low. ``tone_out_ready`` never
reaches the gate's enable, because the gate is clocked about 180 ps ahead of
the registers at the top and its setup time is 67 ps at SS, which the port's
budget of 333 ps outside the block leaves no room for.

5.4 Solver link
---------------

A partition pulses ``cup_req`` with the local subband after it has written the
rounded C into the idle slot. The solver keeps a queue of (partition,
subband) requests and serves them in arrival order, lower partition first
within a cycle. A solve runs as follows.

#. Pass 1: for w = 0 to 15 the solver pulses ``cup_rd`` for word w and takes
   eight values on ``cup_data``, C[i][2w+t] as value 4t+i, before the next
   read. It accumulates G.
#. The solver factors G.
#. Pass 2, first run: it reads the 16 words again and finds qexp, sending
   nothing.
#. Pass 2, second run: it reads the 16 words a third time, and after each
   word sends the eight values Q[k][i] (k = 2w and 2w+1, i = 0 to 3) on
   ``cin_data`` in index order n = 4k + i, at most one a cycle.
#. It pulses ``cin_done`` with qexp in ``cin_data[3:0]``.

When the last two Q words have been written after ``cin_done``, the idle slot
becomes the active slot (section 3.3), and the subband's update is no longer
in flight.

5.5 Observation queue
---------------------

The top forwards each observation word to partition ``obs_subband`` mod 6 as
four beats on consecutive cycles, with ``obs_first`` on beat 0, from a queue
of four words for each partition. A word is dropped and counted when its
queue is full, from a BIST request to the end of the run, and while the
partition initializes.

===========
6. Memories
===========

6.1 Macros
----------

A partition holds nine single-port SRAMs of the kit, 54 in all, each
behind a wrapper that holds its BIST collar. The top has none. The memories
of a partition are listed in the following table, with the wrapper's path in
the partition. The macro is ``u_ram`` inside each wrapper.

=======================  =====  ==============================  =============================================
Macro                    Count  Wrappers                        Contents
=======================  =====  ==============================  =============================================
``fakeram_256x128``      4      ``u_rls.u_memory.u_rls0`` to 3  P and full-precision C in 240 words, scratch
``fakeram7_64x256``      3      ``u_coef0`` to 2                one a subband, C and Q in two slots of 32 words
``fakeram7_128x64``      1      ``u_tbuf``                      tone buffer, eight tones of 16 words
``fakeram7_128x64``      1      ``u_rls.u_probe_store.u_pbuf``  probe vectors, eight of 16 words
=======================  =====  ==============================  =============================================

The macros measure 16.72 x 84 um (256x128), 33.25 x 46.8 um (64x256) and
16.72 x 21.6 um (128x64), which gives 11,008 um2 a partition. Their inputs
(address, data, chip enable and write enable) number 1,490 a partition. The
kit's memories have a typical view only. Sign-off derates them by 10%, and any
figure that rests on them is an estimate.

6.2 Layouts
-----------

The word layouts are given in the following table. A complex value is
{Q, I} with I in the low half, and t, i, l and e index a value within a word.

============================  =====================  ==================================================
Memory and words              Content                Value position in the word
============================  =====================  ==================================================
coefficient, 32s + w,         C columns 2w, 2w+1     C[i][2w+t] in bits [32(4t+i)+31 : 32(4t+i)]
w = 0 to 15
coefficient, 32s + 16 + 2m    Q rows 4m to 4m+3,     Q[4m+l][2h+t] in bits [32(4t+l)+31 : 32(4t+l)]
+ h, m = 0 to 7, h = 0, 1     columns 2h, 2h+1
tone buffer, 16t + w          tone slot t            samples 2w and 2w+1 as on ``tin_data``
probe buffer, 16t + w         probe slot t           as the tone buffer
RLS memory q, 64b + 8r + v    P of subband b, row    P[4r+q][4v+e] in bits [32e+31 : 32e], 16-bit I/Q
                              4r+q
RLS memory q, 192 + 16b + w   C of subband b, row q  C[q][2w+t] in bits [64t+63 : 64t], 32-bit I/Q
RLS memory 0 to 2, 240 to     scratch of the engine  k in memory 0, u and then v in memory 1, the
247                                                  observation of subband b in word 240 + b of
                                                     memory 2
============================  =====================  ==================================================

Slot s of a coefficient memory holds words 32s to 32s+31, and its qexp is
held in a register. Memory q of the RLS memories holds the rows i of P with
i mod 4 = q, which lane q reads.

6.3 Tone buffer port
--------------------

The tone buffer port carries one access a cycle. A tone arrives as 16 words
on consecutive cycles, while the lanes read a word with each step, at most
every second cycle. An eight-word write FIFO stands in front of the buffer,
and a lane read takes the port first. A word that finds the FIFO empty and
the port free is written at once. A stage-1 step whose word still waits at the
FIFO head takes it by bypass, and the word is written in the same cycle. The
16 writes and 32 reads of a tone fit its 64 cycles. The lanes read the
coefficient memories every second cycle as well, which leaves the other cycles
for the writes of the RLS engine and the solver.

The depth of the FIFO follows from the link spacing of section 5.1. In the
worst case a read takes the port in every second cycle while the 16 words
arrive, and a word is written in every other cycle. After k cycles of arrival
at most ceil(k/2) words wait, eight after the sixteenth word. The writes then
continue in every second cycle, and the eight words are written within 16
more cycles, 32 cycles after the first word. The next tone on the link
arrives no earlier than that, so the FIFO never holds more than eight words.
Tones 16 cycles apart would leave 16 words waiting.

6.4 Early memory clock
----------------------

The memories are clocked about 50 ps ahead of the registers around them, from
an early tap of the partition's clock tree. A memory input needs a flat
50 ps of hold at every corner. Five hold buffers on each of the 1,490 inputs
would take 543 um2, 7.8% of the estimated cell area, against the limit of
7%. Against the 9,212 um2 of the first synthesis they would still take 5.9%
before any hold buffer of the scan paths. The effect of the early clock on each memory path is derived in the following
table. There d is the path's delay through logic and wire, including a
launching register's clock-to-output, t_su the capturing register's setup
time, 50 ps the memory's setup and hold, and 8 ps and 25 ps the hold and setup
uncertainty.

==================================  ===========================  ===========================
Path and check                      Same clock                   Memory clock 50 ps early
==================================  ===========================  ===========================
register to memory, hold            d - 50 - 8 = d - 58 ps       d - 8 ps
register to memory, setup           833 - 25 - 50 - d            833 - 25 - 50 - 50 - d
                                    = 758 - d ps                 = 708 - d ps
memory to register, setup           833 - 25 - 240 - t_su - d    833 + 50 - 25 - 240 - t_su
(read 218 ps, derated to 240 ps)    = 568 - t_su - d ps          - d = 618 - t_su - d ps
==================================  ===========================  ===========================

With the early clock a register's clock-to-output delay alone meets the hold
check, and the memory inputs need no hold buffers. The write path gives up
50 ps that it can spare, and the read path, the tighter of the two, gains
50 ps. The memories' clock pins form a group of their own in the tree, fed
from one buffer a memory column, and their offset is not counted as skew. The
tap is tuned so that each memory sees the clock between 40 and 60 ps before
the mean arrival at its partition's flops at SS, and it is checked at FF as
well. At 40 ps the hold check still has d - 18 ps. In RTL the macros take the same ``clk`` as
their registers.

============
7. Partition
============

7.1 Structure
-------------

A partition contains the lanes and their scheduler, the tone path, the RLS
engine with the probe store and the pairing, the nine memory wrappers, and
port registers at all inputs and outputs, which leave a link nearly the whole
cycle in the top. The input register of the tone link takes the link word in
every cycle. Its registered valid and first flags alone mark a word and drive
the slot and word counters, which keeps ``tin_valid`` and ``tin_first`` off
the enables and counters behind the port, where the link leaves no room for
hold. It has only ``clk`` and a synchronous ``rst_n``, driven by a register in
the top. Its ports are listed in section 8 of the interface specification.

The settings arrive from the top's registers as static ``cfg_`` signals, which
software changes only while the block is idle. They pass one register stage
beside each pair of partitions in the top, which shortens the path to the far
partitions, and the partition copies them into registers of its own, so a
write reaches the partitions two cycles after the top's register. Neither
stage has a reset. A core reset lasts longer than the two stages, so the
partition's initialization writes the ``P_INIT`` and ``P_CEILING`` that the
top's registers hold, their reset values after a core reset. A reset of these
copies to zero would leave the P of local subband 0 empty and the first P
update one shift short. Status leaves as one-cycle ``evt_`` pulses that the
top counts. ``idle`` is high when the partition holds no tone, no update is in
flight or pending, no solve is outstanding and it is not initializing. The
BIST controller waits for ``idle`` before a run.

7.2 Initialization
------------------

After its reset, and after each BIST run, a partition clears C and Q, sets P
to the initial diagonal (``P_INIT``, exponent 0) for its three subbands, and
makes slot 0 of each subband active with qexp 0. The four RLS memories write
their 240 used words together, one word a cycle, which sets the length at 240
cycles. The coefficient memories are cleared in 64 cycles meanwhile.
``init_busy`` is high and no ``tin_credit`` is sent until both have finished,
and the partition then sends its eight credits on consecutive cycles. The
partition takes its ``rst_n`` through one more register before it fans out,
so the first credit reaches the hub about 245 cycles after the top releases
the partition's reset (a derivation, not measured).

============
8. Floorplan
============

8.1 Partition
-------------

The partition's outline is a square. The first estimate took a cell area of
about 7,000 um2 (50,000 instances at about 0.14 um2), which with 11,008 um2
of macros at 63% utilization gives a core of 18,000 / 0.63 = 28,600 um2, a
side of 169 um. The floorplan script applies the same rule to the
synthesized netlist, with each flop grown to its scan twin and an allowance
added for the tree, hold and repair cells of the later stages, and rounds
the side up to a multiple of 0.54 um. Two 256x128 macros stacked measure
168 um, which sets the least side, and they fit only when placed flush with
the core edges.

The trial floorplan took an allowance of 12%, which gave a side of 189 um,
and the routed partition then stood at 61.5% (layout P21), because the flow
adds less than that. The allowance is now the growth that P21 measured from
the synthesized cells with their scan growth to the routed cells, 7.3%. The
following table gives the figures of the estimate, the trial and the
outline that follows from the measured allowance (RTL of commit 96a6762 for
both layouts).

==========================================  ==============  ==============  ==============
Item                                        Estimate        Trial (P21)     Outline (P22)
==========================================  ==============  ==============  ==============
flops                                                       13,779          13,779
synthesized cell area                       7,000 um2       9,204 um2       9,204 um2
scan growth of the flops                                    1,004 um2       1,004 um2
allowance for tree, hold and repair cells                   12%             7.3%
cell area with the allowance                7,000 um2       11,433 um2      10,953 um2
macros                                      11,008 um2      11,009 um2      11,009 um2
side at 63% utilization                     169 um          189.0 um        186.84 um
placed cell area                                            10,668 um2      10,637 um2
routed cell area                                            10,954 um2      10,898 um2
routed utilization                                          61.5%           62.8%
==========================================  ==============  ==============  ==============

Rounding the side up to 0.54 um lowers the routed utilization by at most
0.36 points, and repair moved the routed cells by 0.14 points between two
layouts of one netlist, so the routed partition must stand within half a
point of 63%. Placement holds about 0.8 points less, since the tree, hold
and repair cells come later, and a placed partition must stand within half
a point of 62.2%.

The memories stand in four columns with their pin edges facing two logic
bands. The west and east columns hold the four 256x128 macros with their pins
facing in. Two back-to-back columns in the middle hold the three 64x256 and
the two 128x64 macros. The lanes sit between the coefficient and tone
memories, and the RLS engine beside the RLS memories. The ports lie along the
south edge, grouped by interface from west to east as ``bist_``, ``obs_``,
``cup_``, ``cin_``, ``tin_``, then ``clk`` and ``rst_n`` at the middle, then
``tout_``, ``evt_`` with ``init_busy`` and ``idle``, ``cfg_`` and ``scan_``.
MX keeps x, so in the south row the groups that the hub serves face west and
``tout_`` faces east toward the collector. Macros use R0 or MY only. Routing
uses M1 to M6, and the power pins are on M6.

8.2 Top
-------

The outline is an L around the uplink front-end, whose notch takes the
north-east 70% of the width and 60% of the height. Each arm must hold its
contents at its share of the outline, so for a partition side s the width is
the larger of two needs and the height likewise. The width is rounded up to a
multiple of 0.54 um and the height to 1.35 um, so that the notch corner falls
on the site grid and on a row boundary. The following table derives the
outline for the planned side of 169 um, for the 189 um of the trial
floorplan and for the 186.84 um of the partition's outline.

==========================================  =====================  ==========  ==========  ==========
Need                                        Rule                   s = 169 um  s = 189 um  s = 186.84 um
==========================================  =====================  ==========  ==========  ==========
south row of four partitions                4s + 3 x 12            712.0       792.0       783.36
west arm: strip, W0, channel, at 30%        (36 + s + 12) / 0.3    723.3       790.0       782.80
width, rounded                                                     723.6       792.18      783.54
south arm: S row and spine, at 40%          (s + 63) / 0.4         580.0       630.0       624.60
west arm: W0, channel, W1, at 60%           (2s + 12) / 0.6        583.3       650.0       642.80
height, rounded                                                    584.55      650.7       643.95
die (bounding box)                          width x height         0.423 mm2   0.515 mm2   0.505 mm2
area of the L                               0.58 x width x height  0.245 mm2   0.299 mm2   0.293 mm2
==========================================  =====================  ==========  ==========  ==========

At the planned side the west arm sets the width and the height, and the
notch measures 506.5 x 350.7 um. At 189 um and at 186.84 um the south row
sets the width and the west arm the height. The routed top is built at
186.84 um.

The regions are placed as listed in the following table.

=================================  ===============================================================
Region                             Place
=================================  ===============================================================
S0 to S3 (``u_part0`` to 3)        a row on the south edge, MX, ports facing north, 12 um apart
spine (hub, links, collector)      above that row, 63 um tall, up to the notch's south edge
W0 (``u_part4``)                   above the west end of the spine, R0, ports facing the spine
W1 (``u_part5``)                   above W0 across a 12 um channel, R0
west strip                         36 um along the west edge beside W0 and W1
=================================  ===============================================================

Tone input, APB, TAP, scan, the resets and ``clk`` sit on the west edge at
the hub. Tone output sits on the east edge at the east end of the spine.
Observation pins sit on the notch edges near its inner corner. The top routes
signals on M2 to M7, with M7 running vertically over the partitions, and M8
and M9 carry power only. The links of W1 reach the spine on M7 over W0 or in
the channel beside it.

About 840 wires cross the spine at its busiest point, east of the ports of
S0: the ingress links to S1 to S3, the egress links from S0, W0 and W1, the
solver links, settings, BIST and observations. The spine's horizontal layers
give about 3,930 tracks in 63 um (1,630 on M2 at seven tracks a 0.27 um row,
1,310 on M4 at 48 nm and 980 on M6 at 64 nm). The wires take 21% of them, or
37% of M4 and M6 alone.

============
9. Clocking
============

9.1 Clocks and trees
--------------------

The core clock ``clk`` (1.2 GHz) runs the partitions, the hub, the collector,
the solver, the registers and the BIST controller. ``pclk`` (200 MHz) runs the
APB side of the register handshake, and ``tck`` (50 MHz) the TAP. The three
are asynchronous to each other in function, and none is divided inside the
block.

The core clock enters at the hub and runs as a trunk along the spine to a pin
on each partition's port edge and to the top's registers. Skew is at most
60 ps inside a partition and 120 ps across the hierarchy, both measured among
registers.

Port budgets count from the mean clock arrival at the registers of the level
that is timed, midway between the early and late arrival. The same rule
holds for sign-off, where a level sees its partitions through their views,
and for flat timing, which sees every register of the hierarchy. The top's
tree makes the two means meet. Each partition's views give the mean
insertion of its own registers at each corner, and the trunk is balanced so
that the partition's pin arrival plus that insertion equals the mean of the
top's registers. The registers that drive the top's output ports are then
moved onto tree nets that clock them about 10 ps ahead of that mean, since
an output budget loses whatever its launching register lags the reference.
Placement, the tree and the repairs of the top estimate wires with the
kit's extraction rules, which kept every partition's pin arrival within
15 ps of the extracted layout where the kit's per-layer values were up to
57 ps off. The memory clock pins of a partition are a separate
group of its tree, about 50 ps early (section 6.4).

APB reaches the core registers through a four-phase request and acknowledge
with two-stage synchronizers in both directions. The TAP reaches the BIST
controller the same way, and the BIST status returns through two-stage
synchronizers bit by bit, which is safe because the fail flags change only
when a run is requested and when it ends. Each crossing goes through the
project's synchronizer or a handshake built from it.

9.2 Modes
---------

The block is closed in four modes at SS and FF, set out in the following table.

===========  ===========================================  ================================================
Mode         Clocks                                       Case analysis
===========  ===========================================  ================================================
``func``     clk 0.833 ns, pclk 5 ns, tck 20 ns,          ``test_mode`` 0, ``scan_en`` 0
             asynchronous
``shift``    all three at 5 ns, timed together            ``test_mode`` 1, ``scan_en`` 1
``capture``  as ``func``, at speed                        ``test_mode`` 1, ``scan_en`` 0
``bist``     as ``func``                                  ``test_mode`` 0, ``scan_en`` 0, BIST select 1
                                                          in every memory wrapper
===========  ===========================================  ================================================

Uncertainty is 25 ps for setup and 8 ps for hold in every mode, with 5% OCV
and 10% on the memories. The port delays of the top are listed in the
following table, with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on each
port.

====================  ==============  ==========================
Interface             Delay           Modes
====================  ==============  ==========================
tone input            417 ps          func, capture, bist
tone output           333 ps          func, capture, bist
observations          292 ps          func, capture, bist
APB                   2.5 ns          func, capture, bist
TAP                   10 ns           func, capture, bist
scan                  2.5 ns          shift
====================  ==============  ==========================

==========
10. Resets
==========

10.1 Synchronizers
------------------

The core and APB resets each pass a two-stage synchronizer that asserts
asynchronously and releases on its own clock. Its stages are
``DFFASRHQNx1_ASAP7_75t_R`` behind a scan mux (section 11.3), because the
kit's scan flops have no reset pin. Every other flop of these domains is a
scan flop, and those that reset do so synchronously from their domain's
synchronizer. ``trst_n`` has no synchronizer. It clears four registers of the
TAP asynchronously and directly: its state, its instruction, its TDO enable
and its BIST request. These ten flops are also ``DFFASRHQNx1_ASAP7_75t_R``
behind scan muxes, and the instruction, TDO enable and BIST request take
``tck`` through an inverter because they change on its falling edge. The
other TAP registers have no reset. The TAP therefore reaches
Test-Logic-Reset with ``tck`` stopped, as IEEE 1149.1 requires, and follows
TMS from the first rising edge of ``tck`` after release. ``test_mode`` holds
every asynchronous clear off and forces the synchronizer outputs high, which
gives scan control of all flops.

The core reset has two more synchronizers of its own, which gate only the
accept signals of the tone ports. One stands at the hub for ``tone_in_ready``,
and the other (``u_collector_reset``) beside the collector for
``tone_out_valid``, because the two ports lie at opposite ends of the spine.
Both signals fall as soon as ``rst_n`` is asserted, before any flop behind
them has reset, and no tone port accepts a transfer while the logic behind it
is in reset. The partitions' ``rst_n`` comes from one register a partition in
the top, which follows the synchronized core reset and is pulsed again for the
re-initialization after BIST. Each partition registers it once more before it
fans out.

10.2 Reset of one domain
------------------------

A reset of one domain resets only that domain's logic and the near side of
its handshakes. What each reset does inside the block is listed in the
following table, and its outcome at the ports in section 7.5 of the
interface specification.

===========  ======================================================================
Reset        Effect
===========  ======================================================================
``rst_n``    All core logic resets: the hub, the order queue, the collector, the
             observation queues, the solver and its queue, the registers with their
             settings and counters, the BIST controller and the core side of both
             handshakes. The partitions reset and initialize (section 7.2), losing
             their tones, kept probes and updates. Until the first initialization
             has ended, ``tone_in_ready`` stays low, observation words are dropped
             and every APB access completes with ``apb_pslverr`` high. The APB side
             answers with an error at once while the core is in reset. A TAP BIST
             request that is pending when the core leaves reset is acknowledged
             and ignored.
``presetn``  The APB side of the register handshake resets. The core side
             completes a request already begun, and the bridge waits for its
             acknowledge to fall before it takes the next access.
             ``apb_pready`` is low while the reset is asserted.
``trst_n``   The TAP resets. A BIST run already started continues, and the core
             side of the request handshake completes on its own.
===========  ======================================================================

=========
11. Test
=========

11.1 BIST
---------

The BIST controller in the top runs March C- on all 54 memories at 1.2 GHz. It
starts from ``BIST_CTRL`` or from the TAP's ``BIST`` instruction. It broadcasts
operations to all partitions through two pipeline register stages, and each
wrapper compares its own read data against the expected background and keeps
a sticky fail flag. No memory data returns to the top. A run takes the
following steps.

#. Request. The controller raises its hold on the tone input. The hub lowers
   ``tone_in_ready`` at the next tone boundary, after the fourth beat of a
   tone already begun (section 5.1), and the top's observation queues drop
   every new word. ``DONE`` and the fail flags are cleared, and ``BUSY``
   rises.
#. Drain. The controller waits until the input skid and the link buffers are
   empty, the order queue, the collector and the observation queues are
   empty, the solver and its queue are idle, and every partition reports
   ``idle`` with no initialization running. Tones accepted before the request
   therefore leave first, and the drain waits while ``tone_out_ready`` is low.
#. Test. ``bist_en`` rises in every memory wrapper, the wrappers' fail flags
   are cleared, and each memory group in turn runs the six March C- elements
   (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0), one operation
   a cycle over the group's depth, with solid backgrounds of all zeros and all
   ones.
#. Capture. After 16 cycles for the last compares to return, the 54 fail
   flags are copied into the controller and ``bist_en`` falls.
#. Re-initialization. For nine cycles the partitions are held in reset, and
   the hub's credits, the order queue and the observation queues are
   cleared. The partitions then initialize, which also clears their kept
   probes.
#. Done. ``DONE`` rises and ``BUSY`` falls as the partitions start their
   initialization. ``tone_in_ready`` returns when every partition has sent
   its first credit, about 245 cycles later. The registers stay open to APB
   through the re-initialization, so software can poll ``BIST_STATUS``
   without errors.

All partitions run each pass together. The pass lengths are derived in the
following table.

=====  ==========================  =====  ==================  ======
Group  Memories                    Words  Operations a word   Cycles
=====  ==========================  =====  ==================  ======
0      ``u_rls0`` to 3             256    10                  2,560
1      ``u_coef0`` to 2            64     10                  640
2      ``u_tbuf`` and ``u_pbuf``   128    10                  1,280
total                                                         4,480
=====  ==========================  =====  ==================  ======

With the set-up, the clear, the settle time, the re-initialization and the
pipeline registers, a run takes about 4,520 cycles (3.8 us) from the end of
the drain to ``DONE``, and ``tone_in_ready`` returns about 245 cycles later.
These are derivations from the controller's sequence. The ``bist`` and
``bist_fault`` runs check the outcome but record no duration.

11.2 TAP
--------

The TAP follows IEEE 1149.1 with the instructions ``IDCODE``, ``BYPASS`` and
``BIST``. The ``BIST`` data register starts a run and returns busy, done and
the 54 fail flags. Its codes and registers are listed in section 6 of the
interface specification.

11.3 Scan
---------

Each flop sits on one of 32 scan chains, four in each partition and eight in
the top, stitched in placement order after a first global placement. Chain
lengths are within 3% of each other in each partition and in the top, and
each chain stays inside one partition or the top. Scan flops are
``SDFHx1_ASAP7_75t_R``, whose only output is QN, and a chain inverts at each
flop. A lockup latch (``DLLx1_ASAP7_75t_R``) stands wherever a top chain
changes clock domain. Partition chains start and end at the top's scan ports
and see the full hierarchy skew in shift, so each of them starts with a
lockup latch. Chains 0 to 23 belong to the partitions, four each in instance
order, and chains 24 to 31 to the top. The RTL ties ``scan_out`` low, and the
chains exist only in the stitched netlist. Clock gates are
``ICGx1_ASAP7_75t_R`` behind the project's wrapper, with their test enable
held on by ``test_mode``.

The kit has no scan flop with an asynchronous clear and no 2:1 mux. The 18
flops of the top that clear asynchronously (section 10.1) therefore keep
their ``DFFASRHQNx1_ASAP7_75t_R``, and the scan swap puts a scan mux in front
of each D pin, built from an ``AO22x1_ASAP7_75t_R`` and an
``INVx1_ASAP7_75t_R`` on ``scan_en``. The partitions have no such flop. The
mux is connected as the following table shows, so that it passes D while
``scan_en`` is low and the scan input while it is high.

=====  ==============================================
Pin    Net
=====  ==============================================
A1     functional data of the flop
A2     ``scan_en`` through the mux's own inverter
B1     scan input, from the previous chain element
B2     ``scan_en``
Y      D pin of the flop
=====  ==============================================

The flop and its mux form one chain element with B1 as its scan input and QN
as its output, and the element inverts like a scan flop. A flop whose clock
passes an inverter is a falling-edge element, and the falling-edge elements
of a clock come after its rising-edge ones. A lockup latch always feeds the
SI pin of a scan flop, never a mux, because the shift constraints take paths
between clocks into D pins out of the hold check. Each stretch of one clock
therefore starts on a scan flop.

==================
12. Power and IR
==================

The first estimate of power at TT and the workload rate is 300 mW, which rests
on the typical memory views and is not measured yet. A partition takes 25 mW
of logic and 22.5 mW of memories (4 x 3.0 + 3 x 2.5 + 2 x 1.5 mW), 47.5 mW on
0.0286 mm2 or 1.66 W/mm2, and the top takes 15 mW.

The static IR limit is 3% a rail at 1.25 times the workload's power. Static
drop scales with current, which makes the limit 3% / 1.25 = 2.4% at the
workload's power. The drops of the two levels add along the path from bump to
cell, and the limit is shared as 0.5% in the partition and 1.9% in the top,
both at the workload's power. The partition's density of 1.66 W/mm2, not the
outline's average, sets the top's drop.

Partitions carry M1 and M2 rails and M5 and M6 straps, with their power pins
on M6. The top adds M7 straps over everything and an M8 and M9 mesh fed from
VDD and VSS bumps. Each rail has a bump every 50 um in x and y, the two rails
offset by 25 um. Each bump is modelled as a 16 um square pad on M9, and the
analysis sources are several points on the M9 straps under each pad. On that
model grids of this kind are expected to drop about 1.35% in the top and 0.2%
in a partition at this density, an estimate that leaves 0.55 and 0.3 points
of margin.

========
13. Size
========

The planned size is about 50,000 placed instances a partition and 36,000 in
the top, about 336,000 in all. The split of the following table guided the
first synthesis.

=================================================================  =========
Unit                                                               Instances
=================================================================  =========
four lanes with operand muxes and scheduler                        19,000
RLS engine                                                         9,000
tone path and probe store                                          3,000
nine memory wrappers with BIST collars                             7,000
control, clock gates, reset                                        2,000
tree, hold and repair buffers of a partition                       10,000
hub link buffers, drain muxes and deal                             10,000
collector with its output muxes                                    10,000
solver                                                             6,000
registers, APB bridge, TAP, BIST controller, observation queues    4,000
tree, repair and shift hold buffers of the top                     6,000
=================================================================  =========

The following table sets the planned sizes beside the first synthesis and
the placed and routed layouts of the RTL of commit f332c1f (partition layout
P25, the same DEF and netlist as P23, and top layout T23g). Placed instances
are the standard cells of the routed layout, tree, hold and repair cells
included, without the tap, fill and decoupling cells and without the
memories and partitions (placed cells).

======================  =============  =======  ===============  ===================  ====================
Level                   Requirement    Plan     First synthesis  Synthesized (final)  Placed cells (final)
======================  =============  =======  ===============  ===================  ====================
partition               50,000         50,000   64,805           64,845               72,748 (P25)
top                     30,000         36,000   61,398           90,624               110,137 (T23g)
block (six partitions)  about 330,000  336,000  450,228          479,694              546,625
======================  =============  =======  ===============  ===================  ====================

The placed block is 66% over the requirement's estimate: the partition 45%
and the top 267%. Of the top's 28,181 flops, the six link buffers and the
six collector buffers take 12,288, the observation queues 3,072 and the
solver 8,420, and the top's tree, hold and repair cells add 19,513 to its
synthesized cells. The solver takes 54,580 of the top's synthesized cells.
With the 3,580 taps of each partition and the top's 8,163 the block places
576,268 instances, and with fill and decoupling cells 1,449,573. ``LANES``
is 4 for this carrier (section 2.4) and is not a lever, so these sizes are
reported to chip integration, and no logic is added or removed to reach a
planned size.
