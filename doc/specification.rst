Ouistreham-OPL specification
============================

Ouistreham-OPL is the transmit overpower limiter of a 64T64R massive-MIMO
radio unit. It sits between crest-factor reduction (CFR) and digital
predistortion and keeps every PA module under its own power cap and the
radio under its total cap, by trimming antenna gains before each peak reaches
the PAs.

The block is four copies of one hardened slice (``opl_slice``) around a
shared top (``opl_top``). A slice serves 16 antennas in two sample lanes. It
measures the power of every antenna over short windows, delays the samples
by 256 samples, and applies a gain per antenna and window. The top collects
one power record per antenna and window in a window store, solves the module
and radio caps by weighted water-filling, and returns one gain per antenna
and window, early enough that the gain is in place before the delayed
window leaves. What is seen at the ports and registers, and every ordering
rule, is given in the interface specification. This document gives the
architecture, its sizes and margins, and the arithmetic.

The design is ASAP7, 1.125 GHz (889 ps) at the SS corner, with an APB
register file on its own 100 MHz clock. Synthesis gives about 267,000
cells (four slices of 45,514 and a top of 84,715) and 40 SRAMs of
256 x 64 bits.


Rates and the window
--------------------

The radio runs 64 antennas at 122.88 Msps, which is 7,864 Msps. The block
moves 8 samples per 889 ps cycle (four streams of two lanes), which is
9,000 Msps, so the interface is loaded at 87.4 %. The remaining 12.6 % gives
CFR room for gaps and lets a slice drain at full rate while others still run.

A window is ``WIN`` = 16 samples of one antenna. At 122.88 Msps that is
130.2 ns, or 146.5 cycles. A lane carries 8 antennas at one sample per cycle,
so at full interface rate a window takes 128 cycles. Every budget below is
taken at full rate, the worst case.

The delay line holds 256 samples per antenna, which is 16 windows or
2.08 us. This delay is what lets the top see a peak before it leaves, and
the attack lag, gain queue depth and store size all follow from it.


Sizing parameter
----------------

``LANES`` (package ``opl_pkg``) is the number of solver lanes. It is 16 in
the plan of record, and 8 is the only other legal value. Every other size
derives from it.

=================================  ==============  =============
Quantity                           LANES = 16      LANES = 8
=================================  ==============  =============
``WIN``, samples per window        16              32
Window, cycles at full rate        128             256
Window, cycles at 122.88 Msps      146.5           293
Delay line                         256 samples,    256 samples,
                                   16 windows      8 windows
Window sum width                   36 bits         37 bits
Record, bits of the sum            35:18           36:19
Attack span ``SPAN``               8 windows       4 windows
Attack lag ``LAG``                 12 windows      5 windows
Gain queue occupancy, at most      4               3
Bisection step bound               8 cycles        16 cycles
Pass bound                         128 cycles      256 cycles
=================================  ==============  =============

At 8 lanes a window is twice as long, so each solver step may take twice as
many cycles. The delay line stays at 256 samples, which is then only 8
windows, so the lag and span are cut to fit inside it. The window sum of 32
full-scale samples reaches 2^36, which is why the record moves up one bit.

First synthesis
~~~~~~~~~~~~~~~

The plan sized the block from estimates. The first synthesis of the 16-lane
RTL gives the following counts (standard cells, SRAMs not counted). The exact
figures of each run are in the run record.

=====================  ==============  =================  =================
Level                  Plan estimate   First synthesis    Current synthesis
=====================  ==============  =================  =================
Slice                  25,000          36,128             45,514
Top, without slices    18,000          about 79,000       84,715
Solver, part of top    not given       about 51,000       about 47,400
=====================  ==============  =================  =================

Between the two columns the slice RTL was completed and the synthesis
settings of the flow changed, the store gained its write queue for order
breaches, and the solver shrank when its lane multiplier became 8 x 12. The
slice's growth has not been split between those causes.

The top is more than four times its estimate, and the solver alone is over
half of it. ``LANES`` stays 16. An 8-lane build halves the solver's
lanes, but the operand storage, the tables and the rest of the top stay the
same size, so the top would still be far above its estimate. The 8-lane
build also has the gain margin problem of a leading stream (see "Attack
timing"). The floorplan is sized from the measured counts.


Slice
-----

The slice pipeline, in data-flow order, is ingress register, power meter,
delay line, gain stage and egress buffer. Lane 0 carries the slice's
antennas 0 to 7 and lane 1 its antennas 8 to 15. Each beat carries antenna
k of both lanes at the same sample time, so the two lanes always hold the
same sample count per index and run in lock step.

Ingress
~~~~~~~

The ingress register accepts a beat when ``ing_tready`` is high. The ready is
registered and is high only while a configuration is loaded, the slice is
not in reset, not draining, not held, and has egress credit. After a core
reset the slice discards beats up to and including the next ``tlast``
(resynchronization, see the interface specification). Each antenna keeps a
sample counter from which the window and the delayed-window position follow.
The counters are 12 bits wide and count modulo 4,096, which is exact while
the antennas of a slice stay within 2,047 samples of each other. The order
rule keeps them within two windows. A beat that starts window w+1 of an
antenna while another antenna of the lane has not finished window w pulses
``stat_order``, once per such window start.

Power meter
~~~~~~~~~~~

Each lane squares I and Q (two 16 x 16 squarers) and accumulates
p = I² + Q² (unsigned, at most 2^31) per antenna over the ``WIN`` samples of
a window. At the last sample of the window the sum S is rounded half up to
18 bits and sent as a record:

* 16 lanes: record = (S + 2^17) >> 18, S < 2^36.
* 8 lanes: record = (S + 2^18) >> 19, S < 2^37.

A full-scale window (I = Q = -32768 throughout) gives S = 2^35 (2^36 at 8
lanes) and a record of 131,072, so the rounding cannot overflow 18 bits. The
records of antennas k and k + 8 leave together on ``rec0`` and ``rec1``.

Delay line
~~~~~~~~~~

Each lane has four 256 x 64 SRAMs. A word holds two consecutive samples of
one antenna, and SRAM j of a lane holds antennas 2j and 2j + 1 at address
``{k[0], pair[6:0]}``, where the pair index counts sample pairs modulo 128.
That is 16 antennas x 256 samples / 2 samples per word = 2,048 words, exactly
eight SRAMs.

On an even sample of an antenna, the lane reads the word with samples n - 256
and n - 255 and parks the new sample. On the odd sample it writes the
finished pair. So every beat makes exactly one access to one SRAM per lane,
whatever the antenna order, and no SRAM reads and writes in one cycle. When
an antenna's even and odd samples come back to back, the odd beat takes its
delayed sample from the read still in the pipeline. Until an antenna has
taken 256 samples since reset its delayed samples are forced to zero, so
random SRAM contents never reach egress.

Gain stage
~~~~~~~~~~

Gains arrive per antenna over the gain link into a four-deep queue per
antenna (16 queues of 4 x 14 bits). The link register, the queues and the
arrival counters are on the slice's ungated clock branch. The c-th arrival
of an antenna since reset is the gain of window c, so every queued gain knows
its window without a window number on the link. The queue, late and overrun
rules, and the cycle by which a gain must arrive, are in the interface
specification.

Each antenna keeps the number of gains received minus the number of delayed
windows started in a 12-bit counter, and each queued gain carries its window
number modulo 16 as a 4-bit tag. The tags stay exact unless a queued gain is
16 windows ahead of the window in progress, which takes more than eleven
overruns in a row.

Each lane has two 16 x 14 multipliers, one for I and one for Q, fed by the
SRAM read data and the ramp gain, and placed between the SRAM read ports and
the egress pins. Each is built from four 16 x 4 partial products and summed
over two more stages.

Gain stage arithmetic
~~~~~~~~~~~~~~~~~~~~~

Let g(v) be the applied gain of window v as received (14 bits, unsigned,
8192 is 1.0), or as held when it was late. Delayed window v of an antenna
starts when its delayed sample index reaches v · ``WIN``. Across its samples
j = 0 .. ``WIN`` - 1 the gain is

* g_prev = g(v - 1) for v > 0, and g_prev = g(0) for v = 0,
* gain_j = floor((``WIN`` · g_prev + (j + 1) · (g(v) - g_prev)) / ``WIN``),
  the floor of a signed value,

so the last sample of the window uses exactly g(v) and window 0 after a core
reset is flat at g(0). If g(v) is late, g(v) takes the value of g(v - 1),
with g(-1) = 8192 after a reset, so the window is flat at the previous gain.

Each component x (I and Q separately, signed 16 bits) leaves as

  y = sat16(floor((x · gain_j + 4096) / 8192)),

which is a rounding half up followed by saturation to [-32768, 32767].
``cfg_bypass`` = 1 forces gain_j = 8192, so y = x. Gains are still queued and
popped in bypass. Bypass is sampled at each delayed-window start of each
antenna.

Every point of the ramp across window v lies at or below the raw gain of
window v, because g(v) and g(v - 1) are both minima over spans that include
window v (see "Attack stage"). Window 0 has no earlier gain to ramp from,
which is why it is flat.

Egress and credit
~~~~~~~~~~~~~~~~~

The slice pipeline never stalls. A beat takes 7 cycles from the ingress
register to its record on ``rec0`` and ``rec1`` and 9 cycles from the
ingress register to the egress port register. The slice has 12 credits, one
for each entry of the 11-entry egress buffer and one for the port register,
and ingress takes a beat only when a credit for it is free. A credit returns
when a beat leaves the port, and a drain beat that makes no egress returns
its credit in the next cycle. With egress always ready the credits never run
out, so a slice accepts a beat in every cycle.

Drain
~~~~~

After the beat with ``tlast`` the slice closes ingress and feeds zero beats
into its own input path until every antenna has reached E = B + 256 samples,
where B is the highest count at ``tlast`` rounded up to a window. The feed
stops while ``hold`` is high or no credit is free. Only zero beats that push
a real sample out of the delay line produce egress, and the last of them
carries ``egr_tlast``. The exact rules are in the interface specification.
Because E is a multiple of ``WIN``, every drain ends on a window boundary
and the next slot starts window-aligned. The zero windows give records of 0,
so the top keeps solving through the tail and the gains for the last real
windows arrive as usual.

Clock gating in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

A root clock gate sits inside the slice next to its clock pin and feeds
everything except the ungated branch. The ungated branch holds the ingress
register and its ready, the gain link register, the gain queues with their
arrival counters, the reset register and the root gate's enable flop. The
gate is open from the first valid ingress beat of a slot until the drain has
ended and the pipeline, the egress buffer and the record path are empty, at
which point ``stat_idle`` rises. Its enable comes straight from one flop on
the ungated branch beside the gate, because the gate's clock pin is early and
the enable has the least time of any path in the slice.


Top
---

Stream register slices
~~~~~~~~~~~~~~~~~~~~~~

Every ingress and egress stream has a register slice with a two-entry skid
buffer in the top, placed in the spine beside the slice's pins. The long runs
to the west and east edges (up to about 280 um) are then port-to-flop and
flop-to-port paths under the port budgets, and every slice boundary is flop
to flop. The ready towards the edge is registered.

Crossbar
~~~~~~~~

The crossbar maps slice lane j = 2s + l to window-store bank ``MAP[j]``, so
the board's PA-module order can differ from the stream order. Records of lane
j go to bank ``MAP[j]``, and gains of bank b return on the lane j with
``MAP[j]`` = b. Weights and caps belong to the bank. A map that is not a
permutation is refused at commit.

A map change applies only when the core is idle: all four slices idle, no
pass or attack running or pending, and no record in a link register, staging
slot or write queue. The attack sends the gains
of window v 12 windows after v closed, computed from store words that the
old map placed, so a map change in traffic would send one lane's gains to
another. At idle, the last 16 closed windows are drain windows whose records
are 0 on every stream. Their raw gains are 1.0 in every bank, so the attacks
that run after the change and still read old-map words get the same result
under either map. A commit that changes the map applies all its fields
together, so caps and weights never run under the wrong map.

Window store
~~~~~~~~~~~~

Eight banks of 256 x 64 bits, one per PA module, hold the power and raw gain
of every antenna for 64 windows. A word holds two antennas of one window,
``{gain_b[13:0], power_b[17:0], gain_a[13:0], power_a[17:0]}``, at address
``{window[5:0], pair[1:0]}``. A bank holds 256 words / 4 words per window =
64 windows.

When window u closes, the oldest window still needed is u - 12 (the attack
for v = u - 12 reads v to v + 7), and a slice that leads by the window that
hold allows may already be writing window u + 1. That is 14 windows live of
64, so 50 windows of margin. Hold keeps the streams within one window, so this
margin cannot be used up by back-pressure.

The SRAM has no write mask, so every write is a full word. Records are
staged per pair until both antennas of the word are present, and the solver
writes raw gains back together with the powers that it read. Every finished
word waits in an 8-entry write queue per bank until the bank grants it. A
window of a bank is complete when all 8 records of the window have arrived
and no staging slot or queued word still holds that window. Each bank grants
one access per cycle by fixed priority: solver, record write, attack read,
APB store read. Traffic per window and bank at 16 lanes:

====================  ========  ==================================
Requester             Accesses  Reason
====================  ========  ==================================
Record write          4         8 antennas, 2 per word
Solver load           4         8 powers
Solver write-back     4         8 raw gains with their powers
Attack read           32        ``SPAN`` = 8 windows x 4 words
Total                 44        of 128 cycles at full rate (34 %)
====================  ========  ==================================

At 8 lanes the attack reads 16 words and the window is 256 cycles, so the
store is busy for 28 of 256 cycles. The waits that follow from the priority
order are listed in the interface specification.

Window sequencer and hold
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer counts records per antenna from reset, so the window of every
record is implicit and both levels count from the same origin. It starts the
pass for window w when all 64 records of w are written, one pass at a time in
window order. It also compares the record counts of the four slices (lane 0)
and drives ``hold`` to a slice that has delivered at least 8 records per lane
more than the slowest, registered. The longest pass is measured from the
cycle the last record of a window is in the top's link register to the cycle
of that pass's last write-back, and kept for telemetry (PASS_MAX).

Budget solver
~~~~~~~~~~~~~

The solver has ``LANES`` = 16 lanes and takes 16 records per cycle, two from
each bank. A pass runs six phases:

1. Load. The 64 powers are read into operand flops, four reads per bank.
   The bank read takes 3 cycles for every bank (address flop, SRAM, data flop
   beside the bank, operand flop), one under the bound of 4.
2. Module bisection. For every module (bank) m, the largest 8-bit level L_m
   with the sum of its 8 clipped powers at most cap_m, by 8 steps from the
   MSB.
3. Radio bisection. The same over all 64 antennas on the module-clipped
   powers against the radio cap, giving L_t.
4. Square-root lookup. S(L_i) for every antenna, one group of 16 per cycle.
5. Gain. Raw gains from the levels, the reciprocal-square-root unit and the
   S table. The product Rm · SM is 12 x 12 bits, and each lane makes it in
   two issues through its 8 x 12 multiplier (low part, then high part), the
   same multiplier that forms the weighted clip in the bisections.
6. Write-back. Raw gains and powers, four full words per bank.

The reciprocal-square-root unit takes one antenna per cycle while the
bisections run, so R is ready before the gain phase.

The step loop is the critical path of the block: level flop, T table,
weight multiply, minimum with the power, adder tree, accumulate, compare,
level flop. The module bisection interleaves modules. Each issue cycle
handles two whole modules (16 antennas), the four module pairs take turns,
and each module's step has a period of 4 cycles. Its 8 steps take 32 cycles.
A radio step issues 64 clipped values in 4 cycles of 16, then finishes the
tree, the accumulation and the compare in the next 4 cycles, so the step
period is 8 cycles and its 8 steps take 64 cycles. Both meet the step bound
of 8 cycles.

==============================  ======  ======================================
Phase                           Cycles  Note
==============================  ======  ======================================
Landing                         5       link register to solver start
Load                            6       4 reads per bank, 3-cycle latency
Module bisection                32      8 steps, 4-cycle period
Radio bisection                 64      8 steps, 8-cycle period
Square-root lookup              4       4 groups
Gain                            10      4 groups, two issues each, 2 to drain
Write-back                      4       4 words per bank
Total                           125     bound 128
==============================  ======  ======================================

The landing runs from the cycle in which the last record of the window is in
the top's link register to the solver's start. The solver takes 120 cycles
from start to done (the cycle of its last write-back request). The longest
pass measured by the testbench is 125 cycles.

By the order rule, windows close at least 128 cycles apart even at full rate
(after the last antenna finishes window w, each of the 8 antennas of the lane
still needs ``WIN`` samples of window w+1), so every pass ends before the
next window closes. At 8 lanes one module is issued per cycle, so the module
step period becomes 8 and the radio step 16. The solver then takes
6 + 64 + 128 + 8 + 18 + 4 = 228 cycles from start to done against a bound of
256.

Budget solver arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~

The solver's tables are made by the table generator in ``model/`` and used
both by the RTL (a generated package) and by the reference model, so both use
identical numbers. The generator evaluates every floor exactly, in rational
or checked arithmetic, so that no floating-point error moves a table entry.

Level table T, for L = 0 .. 254:

* t = 2^(26 L / 254), from 1 to 2^26 in steps of 7.35 %.
* If t < 4096: TE[L] = 0 and TM[L] = floor(t). Otherwise
  TE[L] = floor(log2 t) - 11 and TM[L] = floor(t / 2^TE[L]), which lies in
  2048 .. 4095.
* T(L) = TM[L] · 2^TE[L]. Level 255 means no clipping.

Square-root table S, for L = 0 .. 254:

* s = isqrt(T(L) · 2^16) = floor(sqrt(T(L)) · 256).
* If s >= 4096: SE[L] = bitlength(s) - 12 and SM[L] = s >> SE[L].
  Otherwise SM[L] = s and SE[L] = 0. So sqrt(T(L)) >= SM[L] · 2^SE[L] / 256.

Weight root table, for w = 0 .. 255: SW[w] = isqrt(w · 2^22) =
floor(sqrt(w) · 2^11).

Reciprocal root table, for par = 0, 1 and idx = 0 .. 255, with
hi = 2^17 + (idx + 1) · 512, the top of the interval of normalized powers
that idx covers:

* RP[0][idx] = isqrt(floor(2^46 / hi)) = floor(2^23 / sqrt(hi)),
* RP[1][idx] = isqrt(floor(2^47 / hi)) = floor(2^23 · sqrt(2) / sqrt(hi)).

The integer division loses nothing, because floor(sqrt(floor(x))) =
floor(sqrt(x)) for every x >= 0.

R unit, for p > 0 and w > 0:

* lz = 17 - (bitlength(p) - 1), the leading zeros of p in 18 bits.
* pn = p << lz, so 2^17 <= pn < 2^18, and idx = (pn >> 9) & 255.
* prod = SW[w] · RP[lz & 1][idx], below 2^30, and nb = bitlength(prod).
* Rm = prod >> (nb - 12), a 12-bit mantissa in 2048 .. 4095.
* Rexp = (nb - 12) + (lz >> 1) - 34.

Because hi is at or above pn and every step rounds down,
Rm · 2^Rexp <= sqrt(w / p).

Clip and bisection:

* clip(L, w) = (w · TM[L] << TE[L]) >> 8 for L < 255, and infinite for
  L = 255. The clipped power is c(L, i) = min(p_i, clip(L, w_i)).
* Module m: L_m is found by 8 steps from the MSB. Starting at L = 0, for
  bit 7 down to 0 a trial level L | 2^bit is kept if the sum of c over the
  module's 8 antennas at the trial level is at most cap_m. The sum never
  falls as L rises, and L = 0 always passes (clip(0, w) = 0), so L_m is the
  largest level that meets the cap. At L = 255 the sum is the sum of the
  powers.
* Radio: L_t is found the same way over all 64 antennas, with the sum of
  c(min(L_m(i), L), i) against cap_total, where L_m(i) is the level of
  antenna i's module.

Raw gain, with L_i = min(L_m(i), L_t):

* If the limiter is disabled (CTRL.enable = 0): g_i = 8192. The levels are
  still computed for telemetry.
* Else if L_i = 255 or c(L_i, i) = p_i (this covers p_i = 0): g_i = 8192.
* Else if w_i = 0: g_i = 0.
* Else G = Rm · SM[L_i], sh = Rexp + SE[L_i] + 1, g = G << sh when sh >= 0
  and G >> -sh otherwise, and g_i = min(g, 8192).

The ideal gain is 8192 · sqrt(clip / p) = 2^9 · sqrt(w / p) · sqrt(T(L)).
Both factors are rounded down, so g_i² · p_i / 2^26 never exceeds
w · T(L) / 256, which is within one power LSB of the clipped power. A gain
never lets an antenna exceed its share.

The level grid is geometric, so the weight only shifts the grid by
log(w) and equal weights give gains that agree within one level step
(7.35 % in power, 3.6 % in gain). Exactly equal gains for different equal
weights are not reachable with a multiplicative weight. Worked figures,
eight antennas at p = 100,000 under a module cap of 790,000 (ideal gain
0.994):

======  ====  =======  ======  ===========  ====================
Weight  L_m   clip     g       g / 8192     Module power after
======  ====  =======  ======  ===========  ====================
1       240   97,056   8064    0.984        775,195
64      181   94,464   7954    0.971        754,191
255     162   97,760   8093    0.988        780,781
======  ====  =======  ======  ===========  ====================

Weight 1 at level 254 clips at 2^26 / 256 = 262,144, above the largest
record of 131,072, so every weight can reach every power. With the default
caps of 0, every antenna with power and a non-zero weight is driven to a
gain near 0 (18 / 8192 for weight 128 and p = 100,000), so an unconfigured
limiter fails safe.

Attack stage
~~~~~~~~~~~~

After the pass for window u, the attack stage computes the applied gain of
window v = u - ``LAG`` for every antenna as the lowest raw gain over windows
v to v + ``SPAN`` - 1 (32 reads per bank), and sends the 64 gains over the
gain links, each bank's 8 in index order k = 0..7 to the lane j with
``MAP[j]`` = b. Nothing is sent for v < 0, so the window store is never read
before it was written. Taking the minimum over the next ``SPAN`` windows is
what keeps both ends of every ramp at or below the window's own raw gain,
and it starts the gain reduction up to 7 windows before a peak.

Attack timing
~~~~~~~~~~~~~

The pass and the attack end about 165 cycles after window u closes (a pass of
up to 128 cycles, then 32 reads, the minimum and 8 gains on the link), and
link and slice pipeline registers add about 10 cycles (estimate). The gain of
window v = u - 12 is needed when delayed window v starts, that is when the
antenna starts ingress window v + 16 = u + 4. Windows u + 1 to u + 3 must pass
in between, so the margin is 3 W - 175 cycles for a window of W cycles:

================================  ==============  ==============
Case                              W = 128         W = 146.5
================================  ==============  ==============
Streams aligned                   209 cycles,     264 cycles,
                                  1.6 windows     1.8 windows
Stream a full window ahead        81 cycles,      118 cycles,
                                  0.6 windows     0.8 windows
================================  ==============  ==============

A stream that leads by the full window that hold allows is at most at the end
of window u + 1 when u closes, so it loses one window of margin and still
gets every gain in time.

At 8 lanes (``LAG`` = 5, W = 256 at full rate) the pass and attack take up to
256 + 31 cycles. The margin is 2 W - 297 = 215 cycles (0.84 window) for
aligned streams, but a stream a full window ahead is left with W - 297, about
-41 cycles at full rate and -4 cycles at 122.88 Msps. A leading stream at
8 lanes can therefore see ``gain_late`` at full rate. This is an open item of
the 8-lane variant. The 16-lane plan of record is not affected.

Gain queue depth
~~~~~~~~~~~~~~~~

A gain exists only for a window that has closed on every stream. An antenna
that has finished window f has started delayed window f - 16, and the top can
have sent gains up to window f - 12, so its queue holds at most the gains of
f - 15 to f - 12, which is 16 - ``LAG`` = 4 gains (8 - 5 = 3 at 8 lanes).
In steady flow at most two are queued, because a gain arrives 1.6 to 1.8
windows ahead. The bound of 4 is reached whenever a stream stops exactly on a
window boundary long enough for the last gains to come back, which happens at
the end of every drain. The four-deep queue is exactly enough, so in legal
operation no gain is dropped.

APB register file and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file runs on ``apb_clk``. It holds the shadow set (CTRL, MAP,
eight module caps of 21 bits, the radio cap of 24 bits and 64 weights of
8 bits, 730 flops in all), the command register, sticky status, telemetry
copies and the store read-back registers. The core holds the active set.

A single four-phase request and acknowledge channel, with two-flop
synchronizers on each level, carries three commands: commit, capture and store
read. A commit that keeps the map copies the shadow set into the active set in
one cycle, at once if the core is idle and otherwise at the next window
boundary, just before the next pass starts. A commit that changes the map
waits until the core is idle. A capture returns the core's events, levels and
telemetry. A store read returns one word of the window store at the lowest
bank priority. The shadow set is locked while a command is in flight. The
register map, the command outcomes and every collision rule are in the
interface specification.

After a core reset the APB side reloads the shadow set by itself through the
same channel if ``shadow_valid`` is set, that is if the shadow still equals
the last applied commit. Otherwise the core waits for software. Until a set
is loaded ``cfg_loaded`` is low and every ingress ready stays low, so the PAs
are never driven without a configuration.


Clocks and constraints
----------------------

===========  ===========  =========================  ==========
Clock        Port         Functional mode (func)     Shift mode
===========  ===========  =========================  ==========
core_clk     core_clk     889 ps (1.125 GHz)         10 ns
apb_clk      apb_clk      10 ns, asynchronous        10 ns
===========  ===========  =========================  ==========

* Modes are ``func`` and ``shift``. ``scan_en`` is 0 in ``func`` and 1 in
  ``shift``.
* Every clock in every mode has 27 ps setup and 8 ps hold uncertainty.
* Setup is signed off at SS (0.63 V, 100 C). Hold is signed off at SS and
  FF. Both use extracted parasitics and 5 % OCV.
* SLVT cells are at most 28 % of the cells.
* ``core_clk`` and ``apb_clk`` are asynchronous clock groups. The only
  crossings are the command request, its acknowledge and the core reset
  level, each through ``opl_sync``, and the command payload buses, which are
  held stable while the qualifying level is high. The payload buses carry a
  datapath-only maximum delay of one destination period, so they settle
  before the synchronized level can use them.
* The release of each reset synchronizer's asynchronous reset is not timed,
  because the synchronizer's two flops are there to absorb it.

Port budgets, functional mode:

==============================  ====================  ===================
Interface                       Input delay           Output delay
==============================  ====================  ===================
Ingress ``ing*``                0 to 400 ps           0 to 400 ps
Egress ``egr*``                 0 to 356 ps           0 to 356 ps
APB ``apb_p*``                  0 to 5 ns             0 to 5 ns
==============================  ====================  ===================

The budget of an interface covers its signals in both directions, so the
ready outputs ``ing*_tready`` carry the ingress budget and ``egr*_tready`` the
egress budget. Ports are driven by a ``BUFx2_ASAP7_75t_R`` and loaded with
10 fF. At 400 ps input delay the path from the west edge to a skid register
beside the NE slice's pins has 889 - 400 - 27 = 462 ps for the wire and the
register setup. The slack on every stream port is given by the flat timing
run in the run record.

Slice port budgets are one set for all four placements. Every slice link is
flop to flop with the top's register beside the slice pins, so each side
gets half the period: every slice input and output carries 445 ps of
external delay, and the slice keeps 889 - 445 - 27 = 417 ps from a pin to its
first or from its last flop. Flat timing across both levels with extracted
parasitics confirms the split (run record).


Resets
------

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
synchronously, each through an ``opl_reset_sync`` in its own domain. Control
and valid flops use a synchronous reset from the synchronizer, because ASAP7
has no scan flop with an asynchronous reset. Datapath registers and SRAMs are
not reset. The synchronizer output is distributed by a registered fan-out
tree, and each slice receives a registered reset on its ``rst_n`` port. The
two flops of each synchronizer are the only flops with an asynchronous reset,
and they stay off the scan chains.

Each reset must be held for at least 8 ``apb_clk`` cycles (80 ns) with both
clocks running. The effect of each reset alone, the reasons for the length
and the port behaviour around a reset are given in the interface
specification (section "Resets").


Clock gating and idle power
---------------------------

Idle is a TDD uplink slot: no valid ingress, the delay lines drained, APB
running. Standard-cell idle power must be at most 15 % of full load, because
the transmit path idles through every uplink slot and the radio's thermal
budget counts it. Most of the idle power would be the clock tree, so the
gates sit near the root:

* A root gate per slice, inside the slice next to its clock pin (see
  "Clock gating in the slice").
* A root gate on the solver, open from the start of a pass to its last
  write-back, and one on the attack stage, open from the end of a pass to
  the last gain sent.
* Fine gates, inserted by synthesis on every enabled register bank, except
  the top's stream register slices between the ``ing*`` and ``egr*`` ports
  and the slices. Their enables follow ``ing*_tvalid`` and ``egr*_tready``
  within the cycle, and a gate's enable is due a setup time before the gate's
  own clock, which arrives earlier than the registers' clock that the port
  budget counts from; these registers keep their enable as a multiplexer.

Every gate is an ICG (``opl_clock_gate``) with its test enable on ``scan_en``.
A root gate's enable comes from one flop on the ungated branch beside the
gate. The idle-power ratio is measured on the idle tail of the
``test=workload`` run (standard cells, idle over full load) and given in the
run record.


Scan
----

The design uses muxed-D scan flops and chains of at most 700 flops, each
chain in one clock domain and clocked at 10 ns in shift mode.

=========  ====================  ===============  =============================
Level      Chains                Capacity         Ports
=========  ====================  ===============  =============================
Slice      12 core               8,400 flops      ``scan_in[11:0]``
Top        22 core, 2 APB        15,400 + 1,400   ``scan_in[69:48]``, [71:70]
Chip view  4 x 12 + 22 + 2       72 chains        ``scan_in[71:0]``
=========  ====================  ===============  =============================

The plan counted 8 chains per slice, 8 core and 2 APB chains at the top from
the size estimates. The first synthesis gave 6,922 flops in a slice and
about 12,600 core flops at the top, which 8 chains of 700 cannot hold, so
the chain counts follow the synthesized flop counts with some room for
later repair: 12 chains per slice (577 flops each) and 22 core chains at the
top (about 573 each). The APB side needs two chains because the shadow set
alone is 730 flops. Scan is stitched by the flow, so ``scan_out`` is tied
low in the RTL.


Floorplan
---------

The floorplan script sizes both levels from the synthesized cell area, so
the outlines below follow the first synthesis rather than the plan's
estimates. The slice outline is fixed at RTL freeze.

Slice
~~~~~

The slice synthesizes to 45,514 cells with 6,922 flops (5,881 um² with scan
flops) and holds eight SRAMs of 16.72 x 42 um (5,618 um²). At a starting
utilization of 54 %, counting cells and macros over the core, the slice core
is about 21,300 um². Its shape is set by the top (below): the core is
166.4 x 128.0 um (1.30:1). The plan's estimate was 25,000 cells and
150 x 104 um.

* Pins are all on the edge that faces the spine, which is east in the
  slice's own frame. From the middle of that edge towards its south end the
  order is: ingress, records, gains, hold and configuration, status, egress,
  scan, reset and clock. The pin order is kept in a file beside the floorplan
  script.
* The SRAMs are along the far (west) edge in two groups of four, lane 0 to
  the north and lane 1 to the south. Each macro is mirrored (MY) so that its
  pin edge faces east towards the logic, and every pin edge has a channel of
  at least 8 um in front of it.
* The power meter sits beside the ingress pins. The gain multipliers sit
  between the SRAM read ports and the egress pins.
* The slice routes on M1 to M6 with its supply pins on M6.

Top
~~~

* The outline is a rectangle of about 1.6:1, wide: two slices and the spine
  across, two slices and one channel down. For a slice core of area A and
  height h, a channel c and a spine S, an outline of exactly 1.6:1 needs
  1.6 (2h + c) = 2A/h + S, so every micron of slice height widens the spine
  by about 6 um. The spine is sized for the top's own cells instead, at 56 %
  of the area beside the banks, their halos and half the middle band. With
  11,847 um² of cells after synthesis (scan flops counted) this gives a
  109.5 um spine, and the top is 444.9 x 271.1 um (1.64:1) with 11.8 um
  channels. An outline of exactly 1.6:1 would fill the spine to 65 %, and
  the floorplan stops outside 1.6 +/- 0.05.
* Slices sit at the four corners: ``u_slice0`` north-west and ``u_slice1``
  south-west in R0, ``u_slice2`` north-east and ``u_slice3`` south-east
  mirrored about the vertical axis (MY). Mirroring keeps the pin order and
  turns every slice's pin edge towards the spine.
* The plain channels between the north and south slices are at most 12 um.
* The spine is about 110 um wide and the full height. Four banks sit in the
  north half and four in the south, in two columns facing a central channel
  with their pins inward (west column MY, east column R0). The solver's
  operand flops and adder tree sit at the centre, so the farthest bank is
  about 100 um away and its read still fits one cycle per stage.
* The middle band of the spine, level with the channels, holds no SRAM. The
  east slices' ingress and the west slices' egress cross the spine there on
  M4 and M6, and a placement density limit of 50 % over the band keeps room
  for them. The channels between the slices have a 10 % density limit, which
  keeps the solver's lanes in the spine.
  About 280 signals cross each channel. A 12 um channel has 250 M4 tracks
  and 187 M6 tracks, so they take about two thirds of the tracks.
* Ingress pins are on the west edge centred on the west channel, egress on
  the east edge centred on the east channel, and APB, scan, clock and reset
  on the south edge at the spine. The APB register file sits at the south
  end of the spine.
* The top routes signals on M1 to M7 and power on M8 and M9, which reach down
  to the slices' M6 supply pins. The grid is fed from a bump array on M9 at a
  50 um pitch.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is at most 3 % per rail in all, shared as 1 % inside a slice
and 2 % at the top, because the drops of the two levels add. Each active SRAM
is taken at 1.2 mW (an estimate), 48 mW for the 40 SRAMs.

The bump array is a checkerboard of VDD and VSS bumps on a 50 um pitch,
centred on the die, 8 columns by 5 rows, VDD at the south-west corner. Each
bump lands on a pad taken as 20 um across. Under it, M8 (horizontal) and M9
(vertical) carry a mesh of VDD/VSS strap pairs: straps 2 um wide (the widest
that M8 allows) and 1 um apart, a pair every 6.25 um, eight pairs to a bump
pitch, with a pair centred on every bump row and every bump column. Each net
thus covers 32 % of each layer, and the straps of a bump's own net cross
under its pad nine times; those crossings are the bump's supply sources at
sign-off. The mesh meets the M7 straps, which cross the whole die on a 5.4 um
pair pitch and reach the slices' M6 supply pins and the rails in the spine.
The kit's M8 and M9 are as thin as M7 (0.401 ohm per square at sign-off), so
the mesh is dense rather than wide.


Verification
------------

The reference model in ``model/`` is bit-exact for the whole limiter: meter,
delay line, store, both bisections, raw gain, attack, ramp, rounding and
saturation, drain and resynchronization. It produces the expected egress for
every case. The self-checking top-level testbench is written from this
specification and the interface specification, compares egress per stream
and per antenna against the model, and runs these tests:

==================  =========================================================
Test                Checks
==================  =========================================================
``workload``        All streams offered every cycle for at least 20 windows
                    after the delay line fills, egress ready. Prints the
                    accepted samples per cycle (8.0 expected), then ``tlast``,
                    the drain and an idle tail with APB polling, which gives
                    the activity for power.
``slots``           Two slots with an idle gap of at least 1,000 cycles, a
                    peak in each (R1), consecutive slots without ``tlast``
                    (S6).
``reset_peak``      Reset, then a peak in window 2 (R2).
``map_swap``        Map and cap swap committed mid-slot (R4, S4).
``order``           Burst order raises ``order``, permuted round-robin keeps
                    PASS_MAX at or under 128 (R5).
``stall``           100-window stall of ``egr3_tready`` (R6).
``core_reset``      Core reset alone mid-traffic, reload, resynchronization,
                    window 0 (R7, S2, S3, S5).
``skew``            Slot end with 8 samples of skew (R8).
``caps``            Module and radio cap binding, no limit, zero weights,
                    zero power, full scale, equal weights 64 and 255 (R3).
``resets``          Reset lengths, APB reset alone, random start state, each
                    cycle of a command handshake, access in the first cycle
                    after each reset.
``reload``          After a core reset with ``shadow_valid`` set, a STATUS
                    read, a capture and a CAP_TOTAL write in each cycle
                    from the release to the end of the reload (S5).
==================  =========================================================

``make bench8`` runs the same testbench on an 8-lane build, against a copy
of the sizing package with ``LANES`` = 8 and 8-lane cases from the model, and
adds ``full_scale`` (every sample of a window at full scale, so the window
sum is exactly 2^36 and the record 131,072). Eleven of its twelve runs pass.
``order`` fails at 8 lanes: with a lag of 5 windows, two-window bursts make
gains arrive after their window has started, ``gain_late`` is raised, and the
windows around the breach leave above their caps. This is an open item of the
8-lane variant, beside the gain margin of a leading stream. The 8-lane build
is not in CI, because of that miss. The weight-1
case (S1) and the equal-weight case are also checked by the model's own
tests. Flat timing (R9), the scan target check and the scan shift simulation
(R11) are runs of the implementation flow. The design review lists which
case each test covers.
