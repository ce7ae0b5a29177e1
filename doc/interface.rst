Ouistreham-OPL interface
========================

Ouistreham-OPL limits the transmit power of the radio's 64 antennas. It
takes four AXI4-Stream ingress streams from crest-factor reduction, delays
every antenna by 256 samples, and sends the samples to predistortion scaled
by a gain that the block computes from the measured power, the weights and
the caps written over APB. This document gives what is seen at the ports and
registers of the top (``opl_top``) and of the slice (``opl_slice``), and the
outcome wherever two requests can meet on one address or resource. The
arithmetic that turns records, weights and caps into gains, and gains into
egress samples, is given in the specification (sections "Budget solver
arithmetic" and "Gain stage arithmetic"). The reference model implements it
bit-exactly and gives the expected egress for every test.

Sizes that depend on the solver lane count ``LANES`` are named as below and
take these values.

==============================  ==========  =========
Name                            LANES = 16  LANES = 8
==============================  ==========  =========
``WIN``, samples per window     16          32
Delay line, samples             256         256
Delay line, windows             16          8
``SPAN``, attack windows        8           4
``LAG``, attack lag in windows  12          5
Record bits of the window sum   35:18       36:19
Bisection step bound, cycles    8           16
Pass bound, cycles              128         256
==============================  ==========  =========


Top-level ports
---------------

Every port belongs to one clock domain. Stream ports and scan ports are in
the ``core_clk`` domain, and ``apb_p*`` ports are in the ``apb_clk``
domain. Resets are asynchronous inputs.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 889 ps in mission mode, 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``ing<s>_tdata``, s = 0..3
     - in
     - 64
     - Ingress beat: lane 0 in [31:0], lane 1 in [63:32]
   * - ``ing<s>_tuser``
     - in
     - 3
     - Antenna index k within each lane
   * - ``ing<s>_tvalid``
     - in
     - 1
     - Beat valid
   * - ``ing<s>_tlast``
     - in
     - 1
     - Last beat before an uplink gap
   * - ``ing<s>_tready``
     - out
     - 1
     - Beat accepted when ``tvalid`` and ``tready`` are both high
   * - ``egr<s>_tdata``
     - out
     - 64
     - Egress beat, same layout as ingress
   * - ``egr<s>_tuser``
     - out
     - 3
     - Antenna index k within each lane
   * - ``egr<s>_tvalid``
     - out
     - 1
     - Beat valid
   * - ``egr<s>_tlast``
     - out
     - 1
     - Last egress beat of a drain
   * - ``egr<s>_tready``
     - in
     - 1
     - Back-pressure from predistortion
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, word aligned (bits [1:0] must be 0)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the access phase while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - High except while the APB logic is in reset, see "Resets"
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, see the register map
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 72
     - Chain inputs: [12s+11:12s] slice s, [69:48] top core chains, [71:70] APB chains
   * - ``scan_out``
     - out
     - 72
     - Chain outputs, same allocation

``scan_en`` must be low in mission mode. Port timing budgets are in the
specification (section "Clocks and constraints").


Streams
-------

Beat format
~~~~~~~~~~~

A beat carries one sample of each lane. In ``tdata[31:0]`` (lane 0) the I
component is in [15:0] and Q in [31:16], both signed two's complement, and
``tdata[63:32]`` holds lane 1 in the same way. ``tuser`` is the antenna index
k, so a beat on stream s holds chip antennas 16s + k and 16s + 8 + k at the
same sample time. Stream s feeds slice s, and egress stream s leaves slice s.
Slice lane j = 2s + l is one PA module's worth of antennas before the
crossbar map is applied.

The usual AXI4-Stream rules hold on both sides. A source must keep ``tvalid``
and the beat stable until it is accepted, and ``tvalid`` never waits for
``tready``. Ingress beats can come with any gaps. Egress follows the same
rules towards predistortion.

Sample order
~~~~~~~~~~~~

The block counts samples per antenna since the last core reset, starting at
the first beat after resynchronization (see "Core reset and
resynchronization"). Sample n of an antenna belongs to window n / ``WIN``.
Within a lane every antenna must finish window w before any antenna of that
lane starts window w+1. The order inside a window is free, and round-robin,
permuted round-robin and per-antenna bursts of up to ``WIN`` samples are all
legal. The block counts samples modulo 4,096 per antenna, which is exact
while the antennas of a stream stay within 2,047 samples of each other.

A beat that breaks the order rule is still processed and raises the ``order``
event (STATUS bit 0 after a capture), once for each window start that breaks
the rule. With the rule kept, windows close at least 128 cycles apart at full
rate, which is what bounds the solver pass. A breach can lengthen passes past
their bound and can make the record staging write a power alone (see "Record
staging"), so the limiting of the windows around a breach is conservative
rather than exact. That holds at 16 lanes only. At 8 lanes a burst of two
windows by one antenna makes gains arrive after their window has started, so
``gain_late`` is raised and the held gain can let windows around the breach
exceed their caps.

Every stream must carry the same number of samples per antenna between two
``tlast`` beats, and every antenna of a stream must be present in every
window except the last window before ``tlast``, which may be partial and may
lack antennas. The drain pads it. With unequal counts the windows of
different streams still align by count, but a slice that ends up a window
ahead is held (see "Hold") until the other streams catch up, and this can
keep its drain open into the next slot.

tlast
~~~~~

``tlast`` marks the last beat of a stream before an uplink gap, that is the
end of a run of downlink slots. It must stay low between consecutive transmit
slots that follow each other without a gap, because each ``tlast`` starts a
drain that inserts 256 zero samples per antenna into the output stream.
All four streams must carry ``tlast`` on the same sample count. The streams
may reach it at different times.

Throughput and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every egress ready, the streams no more than half a window apart and no
drain, hold or reset in progress, every stream accepts a beat in every cycle,
which is 8 samples per cycle for the block. The radio needs 7,864 Msps of the
9,000 Msps that this gives.

``ing<s>_tready`` is low while the core is in reset and while no active
configuration is loaded. During the drain of slice s, while it is held and
when it has no egress credit left, the slice refuses beats, and the top's
register slice takes up to two more before ``ing<s>_tready`` falls. The
slice pipeline never stalls. Instead, a slice accepts a beat only when its
egress buffer has room for every beat in flight, so a low ``egr<s>_tready``
stops ``ing<s>_tready`` after a bounded number of beats and no beat is lost.
The other three streams then run on until they are a full window ahead and
are held in turn.

Hold
~~~~

The top counts the records that each slice has delivered (one per antenna
and window, counted on lane 0). While slice s has delivered at least one full
window (8 records per lane) more than the slowest slice, slice s is held: it
refuses ingress and its drain feed stops. Hold keeps the four streams within
one window of each other whatever the egress back-pressure, so the window
store (64 windows) is never overwritten before it has been read. A held
slice still delivers the records of beats already accepted, so its lead
stays below 16 records per lane. Hold is released as soon as the difference
falls below 8 records.

Egress content
~~~~~~~~~~~~~~

Every real ingress beat produces one egress beat with the same ``tuser``.
The egress beat of ingress sample n of index k carries sample n - 256 of
antennas k and k + 8, scaled by the applied gain, or zero while n - 256 is
negative (the first 256 samples after a core reset). Egress beats leave in the order
of the ingress beats, except inside a drain. The latency through the block
is not fixed, and a testbench compares egress per stream and per antenna.

The value of each egress sample is given by the specification (sections
"Budget solver arithmetic", "Attack stage" and "Gain stage arithmetic"). In
short, the applied gain of window v is the lowest raw gain of windows v to
v + ``SPAN`` - 1, the gain ramps linearly across a window from the previous
window's gain to its own, and every component is rounded half up and
saturated to 16 bits. With ``CTRL.bypass`` set the gain is exactly 1.0 and
egress equals the delayed ingress.

Drain
~~~~~

After a slice accepts the beat with ``tlast``, it refuses ingress and feeds
zero beats into its own input path, one per cycle while it is neither held
nor short of egress credit. Let B be the largest sample count over the 8
antenna indices at ``tlast``, rounded up to a multiple of ``WIN``. The feed
first brings every antenna to B (pad), then adds 256 zeros per antenna, so
every antenna ends at E = B + 256, on a window boundary. Zero beats are given
round-robin k = 0..7, skipping an antenna that has reached the current window
boundary, boundary by boundary, so the order rule holds. Both lanes of a zero
beat are zero.

A zero beat produces an egress beat only while the sample that it pushes out
of the delay line has an index below the antenna's count at ``tlast`` (the
initial zeros included). So the drain sends out exactly the real samples that
were still in the delay line, and pad and drain zeros never leave in the same
slot. ``egr<s>_tlast`` is set on the last egress beat of the drain and on no
other beat. The order of egress beats across antennas inside a drain is free.

The zero windows also produce records, so the top keeps computing gains for
the tail. Ingress opens again in the cycle after the drain feed's last zero
beat. Once the pipeline, egress buffer and record path are also empty, the
slice is idle. The next slot continues the counts from E. Its first 256
egress samples per antenna are the drain zeros, so every slot leaves as 256
zero samples per antenna followed by exactly the slot's real samples.


Core reset and resynchronization
--------------------------------

After every core reset each stream is resynchronized. Once a configuration
is loaded, ``ing<s>_tready`` goes high and beats are accepted and discarded
up to and including the next beat with ``tlast``. Discarded beats produce no
record, no egress beat and no count. The beat after that is sample 0 of
window 0 on every stream, so the windows of the four streams line up again
even if the reset fell at different points of their traffic. A source that
wants to start at once after power-on sends a single beat with ``tlast``
high.

In the first window after a core reset no previous gain exists, so window 0
of every antenna is scaled flat by its own gain g(0), without a ramp.


Gain queues
-----------

Each slice antenna has a four-deep queue of gains on the slice's ungated
clock branch, so gains that arrive while the slice is idle are kept. The
gain link carries no window number. The slice counts gain arrivals per
antenna since reset, and arrival c is the gain of window c. The top sends no
gain for a window below 0, so arrival 0 is the gain of window 0.

Delayed window v of an antenna starts when its delayed sample index reaches
v · ``WIN``. At that point:

* If the gain of window v is queued, it is popped and used.
* If it is not, the previous gain is held for window v (after a reset the
  previous gain is 1.0, 8192), the ``gain_late`` event is raised, and the
  gain of window v is dropped when it arrives.
* An arrival into a full queue is dropped and raises ``gain_overrun``. The
  arrival count still advances, so later gains keep their windows.

A gain is in time for window v only if it is in the slice's gain link
register at or before the clock edge that loads the first beat of delayed
window v (ingress sample v · ``WIN`` + 256 of that antenna) into the slice's
ingress register. A gain that reaches the link register one edge later is
late and dropped. ``cfg_bypass`` is sampled one edge later, at the edge that
moves that beat on from the ingress register, and the level sampled there
applies to the whole window.

At 16 lanes neither event occurs in legal operation. At 8 lanes a stream
that leads by a full window can receive late gains at full rate (see the
specification, section "Attack timing"). A queue holds at most
(delay windows - ``LAG``) gains, which is 4 at 16 lanes and 3 at 8 lanes,
and the bound is reached when a stream stops exactly on a window boundary,
as it does at the end of every drain. The arrival margins are derived in the
specification (section "Attack timing").


Slice ports
-----------

The slice is hardened once and placed four times. Every output is driven
from a flop, and the top registers every link on its own side, so each link
is flop to flop across the boundary. All ports are in the ``core_clk``
domain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, ungated
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered by the top
   * - ``ing_tdata``, ``ing_tuser``, ``ing_tvalid``, ``ing_tlast``
     - in
     - 64, 3, 1, 1
     - Ingress stream from the top's register slice
   * - ``ing_tready``
     - out
     - 1
     - Registered ready, ``cfg_loaded`` and not reset, drain, ``hold`` or out of credit
   * - ``egr_tdata``, ``egr_tuser``, ``egr_tvalid``, ``egr_tlast``
     - out
     - 64, 3, 1, 1
     - Egress stream to the top's register slice
   * - ``egr_tready``
     - in
     - 1
     - Egress back-pressure
   * - ``rec0_valid``, ``rec1_valid``
     - out
     - 1 each
     - Record valid, lane 0 and lane 1, one cycle per record
   * - ``rec0_data``, ``rec1_data``
     - out
     - 21 each
     - ``{power[17:0], index[2:0]}``
   * - ``gain0_valid``, ``gain1_valid``
     - in
     - 1 each
     - Gain valid, lane 0 and lane 1, one cycle per gain
   * - ``gain0_data``, ``gain1_data``
     - in
     - 17 each
     - ``{gain[13:0], index[2:0]}``, unsigned, 8192 is 1.0
   * - ``hold``
     - in
     - 1
     - Stops ingress and the drain feed while high
   * - ``cfg_loaded``
     - in
     - 1
     - An active configuration is present, ingress is closed while low
   * - ``cfg_bypass``
     - in
     - 1
     - Unity gain, sampled at each delayed-window start of each antenna
   * - ``stat_order``
     - out
     - 1
     - One-cycle pulse per window start that breaks the order rule
   * - ``stat_gain_late``
     - out
     - 1
     - One-cycle pulse per window start without its gain, both lanes ORed
   * - ``stat_gain_overrun``
     - out
     - 1
     - One-cycle pulse per gain dropped by a full queue, both lanes ORed
   * - ``stat_idle``
     - out
     - 1
     - Level, no slot in progress and pipeline, egress buffer and record path empty
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - Twelve scan chains, ``scan_out`` tied low in the RTL and stitched by the flow

Both lanes of a slice always hold the same sample count per antenna index,
so the records of antennas k and k + 8 leave in the same cycle with the same
index. A record is the window sum of I² + Q² rounded half up to 18 bits. The
largest record is 131,072, for a full-scale window. Records of the zero
windows of a drain are 0. The links have no back-pressure and carry at most
one item per lane and cycle.

``stat_idle`` is 1 after reset and during resynchronization. It falls when
the first real beat of a slot is accepted and rises when the drain has ended
and the pipeline, the egress buffer and the record path are empty.

While ``rst_n`` is low, ``ing_tready``, ``egr_tvalid``, the record valids and
the event pulses are 0. ``rst_n`` must stay low for at least 2 cycles, and the
top's registered reset tree holds it low for much longer. A reset of the
slice always comes with a reset of the whole core, so its behaviour is the
core reset's.

Because both lanes of a beat carry the same index, a lane's late or overrun
event can fall in the same cycle as the other lane's, and the slice reports
both as one pulse.


Links
-----

=====================  =====  =====  =======================================
Link                   Valid  Data   Fields
=====================  =====  =====  =======================================
``rec0``, ``rec1``     1      21     [20:3] power, [2:0] antenna index k
``gain0``, ``gain1``   1      17     [16:3] gain, [2:0] antenna index k
=====================  =====  =====  =======================================

The crossbar sends the records of slice lane j = 2s + l to window-store bank
``MAP[j]``, and the gains of bank b to the lane j with ``MAP[j]`` = b. For
each window the attack stage sends every bank's 8 gains in index order
k = 0..7 over that lane's gain link, in consecutive cycles where the bank
allows.


APB registers
-------------

The register file is APB3 on ``apb_clk`` with no wait states. ``pready`` is 1
except while the APB logic is in reset. ``pslverr`` is 0 except where the
table says. An unmapped address reads 0 with ``pslverr`` = 1, and a write to
it has no effect and gives ``pslverr`` = 1. An address with bits [1:0] not
zero is treated as unmapped. A write to a read-only register is ignored with
``pslverr`` = 1. Unused bits read 0.

Weights and caps are indexed by window-store bank (PA module) b and antenna
position k within it, with weight index i = 8b + k.

.. list-table::
   :header-rows: 1
   :widths: 13 17 13 12 45

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4F504C10
     - Block identifier
   * - 0x004
     - CTRL
     - RW shadow
     - 0x00000001
     - [0] limiter enable, [1] bypass to unity gain
   * - 0x008
     - MAP
     - RW shadow
     - 0x00FAC688
     - [3j+2:3j] bank of slice lane j, identity at reset
   * - 0x00C
     - CMD
     - WO, reads 0
     - 0
     - [0] commit, [1] capture, [2] store read
   * - 0x010
     - STATUS
     - RO, W1C [5:0]
     - 0x00000000
     - Sticky: [0] order, [1] gain_late, [2] gain_overrun, [3] map_error,
       [4] core_reset, [5] busy_error. Level: [8] busy, [9] shadow_valid,
       [10] core_loaded
   * - 0x014
     - LEVEL_TOTAL
     - RO
     - 0
     - [7:0] radio level L_t
   * - 0x018
     - LEVEL_MODULE_LO
     - RO
     - 0
     - Module levels L_m of banks 0..3, bank b in [8b+7:8b]
   * - 0x01C
     - LEVEL_MODULE_HI
     - RO
     - 0
     - Module levels of banks 4..7, bank b in [8(b-4)+7:8(b-4)]
   * - 0x020
     - PASS_MAX
     - RO
     - 0
     - [15:0] longest pass in cycles since core reset, saturating
   * - 0x024
     - WINDOW_COUNT
     - RO
     - 0
     - [31:0] passes completed since core reset, wrapping
   * - 0x028
     - COMMIT_WINDOW
     - RO
     - 0
     - [31:0] window of the first pass that runs with the last applied commit
   * - 0x030
     - STORE_ADDR
     - RW
     - 0
     - [7:0] word address {window[5:0], pair[1:0]}, [10:8] bank
   * - 0x034
     - STORE_DATA_LO
     - RO
     - 0
     - Word [31:0] of the last store read
   * - 0x038
     - STORE_DATA_HI
     - RO
     - 0
     - Word [63:32] of the last store read
   * - 0x040 + 4b
     - CAP_MODULE0..7
     - RW shadow
     - 0
     - [20:0] cap of bank b, in record units
   * - 0x060
     - CAP_TOTAL
     - RW shadow
     - 0
     - [23:0] radio cap, in record units
   * - 0x080 + 4n
     - WEIGHT0..15
     - RW shadow
     - 0x80808080
     - Weights of indices 4n..4n+3, index 4n in [7:0]

A cap compares with a sum of records of one window. Because a record is at
most 131,072, a module cap of 2^20 or more and a radio cap of 2^23 or more
never bind. The LEVEL, PASS_MAX, WINDOW_COUNT and COMMIT_WINDOW registers and
STATUS bits [2:0] and [10] are copies that a capture refreshes. They and
STORE_DATA reset to 0 on an APB reset.

Status bits
~~~~~~~~~~~

===============  ==============================================================
Bit              Set by
===============  ==============================================================
0 order          A capture that returns an order event from any slice
1 gain_late      A capture that returns a late gain from any slice
2 gain_overrun   A capture that returns an overrun from any slice
3 map_error      A commit refused because MAP is not a permutation
4 core_reset     The APB side seeing a core reset while it is out of reset
5 busy_error     A command or a locked-register write refused while busy
8 busy           A command in flight (from the cycle after the CMD write), the
                 core in reset, or a reload pending after a core reset
9 shadow_valid   A commit applied, cleared by any accepted shadow write
10 core_loaded   ``cfg_loaded`` of the core as returned by the last capture
===============  ==============================================================

Writing 1 to a bit in [5:0] clears it. If the same cycle also sets the bit,
the bit stays set. Bits [10:8] ignore writes, and a write to STATUS never
gives ``pslverr``.

Shadow set and commands
~~~~~~~~~~~~~~~~~~~~~~~

CTRL, MAP, CAP_MODULE0..7, CAP_TOTAL and WEIGHT0..15 form the shadow set (730
flops). The core works on its own active set, which only a commit changes.
While a command is in flight the shadow set and STORE_ADDR are locked. A write
to them is then ignored and sets ``busy_error``. A write to CMD while ``busy``
is 1, which includes a core in reset and a pending reload, is ignored and sets
``busy_error``. A write to CMD with more than one bit set runs one command,
the first of commit, capture and store read, and gives ``pslverr`` = 0. If
that command is a refused commit, nothing runs. A write of 0 does nothing.

``busy`` rises in the cycle after an accepted CMD write and falls when the
command channel has completed its four-phase handshake. Results (STATUS
events, telemetry, STORE_DATA and ``shadow_valid``) are in place before
``busy`` falls, so software polls STATUS until ``busy`` is 0 and then reads.

Commit
  The APB side checks MAP first. If MAP is not a permutation of 0..7, the
  commit is refused whole: ``map_error`` is set, nothing is sent and ``busy``
  does not rise. Otherwise the shadow set is sent to the core. If MAP equals
  the active map, every field applies in one cycle, at once if the core is
  idle and otherwise at the next window boundary: the cycle in which the next
  pass is ready to start, which then starts one cycle later with the new set.
  If MAP differs, every field applies together in the first cycle in which the
  core is idle: all four slices idle, no pass or attack running or pending,
  and no record in a link register, staging slot or write queue. The first
  commit after a core reset is handled as a map change. It finds the core idle
  and applies within a few cycles. It also raises ``cfg_loaded`` to every
  slice, and it stays high until the next core reset. A completed commit sets
  ``shadow_valid``.
Capture
  The core returns the events collected since the previous capture (ORed
  into STATUS bits [2:0]), the levels, PASS_MAX, WINDOW_COUNT,
  COMMIT_WINDOW and ``cfg_loaded``. The levels are those of the latest pass
  that has reached its write-back, which can be one more than WINDOW_COUNT
  counts. The core restarts its event collectors in the cycle that it
  samples them. An event in that cycle is returned by this capture and again
  by the next one.
Store read
  The core reads the word at STORE_ADDR from the bank that STORE_ADDR
  names, at the lowest priority, and returns it to STORE_DATA_LO and
  STORE_DATA_HI.

A store word holds both antennas of pair q (antennas 2q and 2q + 1 of the
bank) for one window as ``{gain_b[13:0], power_b[17:0], gain_a[13:0],
power_a[17:0]}``, with a = 2q in the low half. The window field is the
window number modulo 64. A word not written since the core reset reads back
whatever the SRAM holds. Once a window's records are written, its gain
fields are 0 until the solver has written the raw gains back.

COMMIT_WINDOW is the number of passes run when the commit applied.
Passes run in window order from window 0, so this is the window of the
first pass that uses the new caps, weights and enable. The active bypass
changes in the same cycle and reaches the slices' ``cfg_bypass`` pins one
cycle later. A slice samples it at each
antenna's next delayed-window start, so windows that start after ``busy``
has fallen use the new bypass, windows that started before the CMD write use
the old one, and for those in between the outcome is free.

A map change waits for the next uplink gap. Until then ``busy`` stays 1 and
every other command and shadow write is refused with ``busy_error``. An APB
reset withdraws the commit.


Command channel
---------------

One channel carries the three commands between the clock domains. The APB
side drives a request level and holds the command code, the shadow set and
STORE_ADDR stable while it is high. The core samples the request through a
two-flop synchronizer, acts, places its results in holding registers and
raises an acknowledge level, which the APB side samples through a two-flop
synchronizer. The APB side takes the results on the acknowledge, drops the
request, and the core drops the acknowledge. ``busy`` covers the whole four
phases. The APB side raises a new request only when its synchronized
acknowledge is low.

The core applies a commit in one cycle from the held shadow bus, so a commit
applies whole or not at all. After the request is withdrawn the core no
longer acts on it. The APB reset reaches the request flop two ``apb_clk``
cycles before it reaches the shadow set, and leaves it two cycles earlier,
because the core may still copy the shadow bus for up to three ``core_clk``
cycles after the request falls. The core also ignores the request while it
sees the APB logic in reset.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Meeting
     - Outcome
   * - Commit against traffic, same map
     - Applies between two passes, see COMMIT_WINDOW
   * - Commit against traffic, map change
     - Waits until the core is idle, then applies whole
   * - Command written while busy
     - Ignored, ``busy_error`` set, also while the core is in reset or a
       reload is pending
   * - CMD written with several bits set
     - One command runs, commit before capture before store read
   * - Shadow or STORE_ADDR write while a command is in flight
     - Ignored, ``busy_error`` set, ``shadow_valid`` kept
   * - Shadow write with no command in flight
     - Accepted, ``shadow_valid`` cleared
   * - Shadow write while the core is in reset or a reload is pending
     - Accepted, ``shadow_valid`` cleared, so no reload is made and the core
       waits for a commit
   * - W1C and a new event on one bit in one cycle
     - The bit stays set
   * - Capture against slice events
     - An event in the sampling cycle goes to the next capture
   * - Store read against bank traffic
     - Waits at lowest priority, see "Window store"
   * - Store read against a write to the same word
     - Returns the word from before or after the write, the order is free
   * - APB reset during a command
     - Command withdrawn, see "Resets"
   * - Core reset during a command
     - Command aborted, see "Resets"


Window store
------------

The top keeps eight banks of 256 x 64 bits, one per PA module, each holding
64 windows of 4 words. Each bank makes one access per cycle and grants it by
fixed priority: solver, record write, attack read, APB store read. The
solver never waits.

=======================  ========  =========================================================
Requester                Priority  Accesses per window and bank, longest wait
=======================  ========  =========================================================
Solver load, write-back  1         4 reads and 4 writes in two bursts of 4, never waits
Record write             2         4 writes, waits at most 8 cycles
Attack read              3         32 reads (16 at 8 lanes), all done within 48 cycles
APB store read           4         one per command, done within 128 cycles
=======================  ========  =========================================================

The store is busy for 44 of the 128 cycles of a full-rate window, so the
bounds above hold while the order rule holds. Without it the waits are
longer but stay finite, because each pass and each attack makes a fixed
number of accesses.

Record staging
~~~~~~~~~~~~~~

The SRAM has no write mask, so records are staged until both antennas of a
word are present. Each bank has one staging slot per pair, holding one
record and its window number. A record whose partner of the same window is in
the slot completes the word, which is written with both gain fields 0.
Every finished word goes through an 8-entry write queue per bank and is
written when the bank grants it. With the order rule kept, a slot never
holds more than one record, because an antenna's next record comes at least
``WIN`` cycles later.

If a record of the pair arrives that does not complete the slot's word
(possible only when the order rule is broken), the waiting record is
written alone, through the same queue, with the missing power field set to
262,143 and gain fields 0, and the new record takes the slot. A record waits
in its slot until the next record of its pair arrives, and the drain at the
end of every slot always supplies one. A power written alone is larger than
any real record, so the solver limits the affected antenna harder than
needed and never less.

A window of a bank is complete when all 8 of its records have arrived and no
staging slot or queued word still holds that window. The sequencer starts the
pass of window w when window w is complete in all 8 banks. Passes run in
window order, one at a time. A pass reads the 64 powers of its window and
writes the raw gains back with the same powers. The attack for window v reads
windows v to v + ``SPAN`` - 1. No two of these requests meet on one word,
because a window's word is rewritten by records only 64 windows later, and
hold keeps the streams within one window.


Resets
------

Each reset is asserted asynchronously and released synchronously inside its
own domain. Control and valid flops use a synchronous reset from the domain's
synchronizer, and datapath registers and SRAM contents are not reset. No
stream output depends on a value that was not written after reset.

Each reset must be held low for at least 8 ``apb_clk`` cycles (80 ns), with
both clocks running. A shorter reset, or one with a stopped clock, has no
defined outcome.

The length covers the slowest chain that a reset must clear:

* In the core, the synchronizer and the registered fan-out tree reach every
  flop, the slices included, within 8 ``core_clk`` cycles (7.1 ns).
* The APB side sees a core reset through a two-flop synchronizer within 3
  ``apb_clk`` cycles and withdraws any request in the next cycle, so the
  request is low at least 40 ns before the core leaves reset and cannot be
  taken as a new one.
* The APB control logic is in reset within 3 ``apb_clk`` cycles and the
  shadow set within 5. The core sees the withdrawn request within 3
  ``core_clk`` cycles and drops its acknowledge long before the APB side
  leaves reset.

=========================  ===========================================================
Reset                      Effect
=========================  ===========================================================
``core_rst_n`` alone       Whole core domain cleared, slices included. Every
                           ``ing<s>_tready`` is 0 within 8 ``core_clk`` cycles of the
                           falling edge and stays 0 until a configuration is loaded.
                           ``egr<s>_tvalid`` is 0 within the same time, and beats that
                           were in the block are lost. The active set, counts,
                           telemetry and queues are cleared. The APB side sets
                           ``core_reset`` and aborts any command, and ``busy``
                           stays 1 while the core is in reset. When the reset
                           ends, if ``shadow_valid`` is 1 the APB side issues a
                           commit of the shadow set by itself (``busy`` is 1
                           until it completes), otherwise the core waits for
                           software's commit. Then every stream resynchronizes.
``apb_rst_n`` alone        Shadow set, STORE_ADDR, STATUS, the telemetry copies
                           and STORE_DATA go to their reset values,
                           ``shadow_valid`` is 0, and any command in flight is
                           withdrawn. A commit that the core
                           had already applied stays applied, otherwise it is
                           dropped, and a capture may lose the events that it had
                           collected. The core keeps its active set and traffic
                           runs on.
Both                       Power-on. The core waits for the first commit, and every
                           stream then resynchronizes. Whether ``core_reset`` is set
                           after both end together is free.
=========================  ===========================================================

The APB reset reaches the command request two ``apb_clk`` cycles before the
shadow set, and releases it two cycles earlier (see "Command channel").
``apb_pready`` is 0 from the third ``apb_clk`` rising edge after ``apb_rst_n``
falls and rises only when both are out of reset, at the seventh or eighth
rising edge after ``apb_rst_n`` rises. An access whose setup phase falls while
``pready`` is 0 waits and then completes normally with the current register
contents, so an access in the first cycle after the reset ends is served. An
access in progress when ``apb_rst_n`` falls has no defined effect.
``ing<s>_tready`` cannot rise before the first commit after a core reset has
applied, so a beat offered in the first cycle after ``core_rst_n`` rises
waits.
