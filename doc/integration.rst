Integration notes
=================

Ouistreham-OPL is placed between CFR and predistortion on the radio's 64
transmit chains. It takes four AXI4-Stream streams of 64 bits (two antennas
per beat) on its west edge and returns them on its east edge 256 samples
later, scaled so that every PA module and the radio stay under the caps
written over APB. These notes cover what the chip has to provide and how
software brings the block up. The ports, registers and ordering rules are in
the interface specification.


Clocks
------

=============  ================================  ==========================
Clock          Mission mode                      Scan shift
=============  ================================  ==========================
``core_clk``   1.125 GHz (889 ps)                100 MHz
``apb_clk``    100 MHz, any phase to core_clk    100 MHz
=============  ================================  ==========================

The two clocks are asynchronous and need no phase relation. Both must run
whenever a reset is applied or released, because each domain learns of the
other's reset through a synchronizer. ``apb_clk`` may stop while no command
is in flight, and traffic runs on with the active set. ``scan_en`` must be
tied to the test controller and held low in mission mode, since it also
forces every clock gate open.


Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted
asynchronously. Each must stay low for at least 80 ns (8 ``apb_clk``
cycles) with both clocks running. The block synchronizes the release in each
domain, so the chip needs no release sequencing of its own.

* Power-on: assert both, start both clocks, release both in any order. The
  core then waits for the first commit.
* ``core_rst_n`` alone, for example from a transmit-path watchdog, clears the
  whole datapath. If the shadow registers still hold the last applied
  configuration, the block reloads it by itself. Otherwise software must
  commit before traffic resumes. STATUS.core_reset tells software that it
  happened. STATUS.busy stays 1 while the core is in reset and until the
  reload has completed, and a command written meanwhile is refused with
  ``busy_error``. A shadow write cancels the reload until it is issued;
  while the reload is in flight, the write is refused with ``busy_error``.
* ``apb_rst_n`` alone, for example with the control processor, clears the
  shadow registers, status and the telemetry copies but leaves traffic
  running on the active configuration. A commit in flight is withdrawn. An
  access started just after the reset ends waits on ``pready`` and is then
  served.

Every ingress ``tready`` stays low from a core reset until a configuration
is loaded, so CFR is back-pressured and the PAs never see an unlimited
signal.


Bring-up over APB
-----------------

1. Read ID (0x000) and check 0x4F504C10.
2. Write MAP (0x008) with the board's PA-module order, slice lane j to bank
   ``MAP[3j+2:3j]``. It must be a permutation of 0..7.
3. Write CAP_MODULE0..7 (0x040 to 0x05C), CAP_TOTAL (0x060) and WEIGHT0..15
   (0x080 to 0x0BC) in record units. Caps are sums of 16-sample window
   energies rounded to 18 bits (a full-scale window is 131,072).
4. Write CTRL (0x004): enable = 1, bypass = 0.
5. Write CMD (0x00C) = 1 (commit) and poll STATUS (0x010) until ``busy``
   (bit 8) is 0. Check that ``map_error`` (bit 3) and ``busy_error`` (bit 5)
   are 0 and ``shadow_valid`` (bit 9) is 1.
6. Start traffic. After any core reset, power-on included, every stream
   discards its beats up to and including the next beat with ``tlast``. CFR
   can either send one beat with ``tlast`` high to start at once, or start
   at a slot boundary so that the discarded part ends at the last beat
   before an uplink gap.

Later commits of caps, weights, enable or bypass apply at once when the block
is idle, and otherwise just before the next solver pass starts, within about
one window. A commit that changes MAP waits for the next uplink gap, and until
then every other command and every shadow write is refused with
``busy_error``. Write one command bit at a time. A CMD write with several bits
set runs only the first of commit, capture and store read. Software should
change the map only in an uplink slot, or accept that the commit stays pending
for the rest of the downlink run.

Events from the datapath (``order``, ``gain_late``, ``gain_overrun``) and the
telemetry registers are refreshed only by a capture: write CMD = 2, wait for
``busy`` to fall, then read STATUS and the telemetry. Sticky bits are cleared
by writing 1.


Streams at the ports
--------------------

``tlast``
  CFR sets ``tlast`` on the last beat of each stream before an uplink gap,
  and never between consecutive downlink slots. All four streams must end on
  the same sample count per antenna. Each ``tlast`` starts a drain that
  flushes the 256-sample delay line, and the next slot starts with 256 zero
  samples per antenna at egress, so a ``tlast`` inside a downlink run would
  put a 2.08 us gap into the signal.
Order
  Within each lane every antenna must finish a 16-sample window before any
  antenna starts the next one. CFR's round-robin satisfies this, in any
  antenna order.
Back-pressure
  When predistortion holds ``egr<s>_tready`` low, the block stops
  ``ing<s>_tready`` after a bounded number of beats and loses nothing. The
  other three streams run on for at most one window and are then held, so
  one stalled egress stalls all four ingress streams in turn. CFR must
  tolerate ``tready`` low for as long as the egress stall lasts.
Hold
  A stream that runs a full window ahead of the slowest one is held. It
  takes up to two more beats, which wait in the block, and then keeps
  ``tready`` low until the others catch up. The streams therefore need not
  be cycle-aligned, and a skew of a few samples costs nothing. CFR may drive
  the four streams independently or in lock step.
Drain
  During a drain a stream takes up to two more beats, which wait in the
  block, and then keeps ``tready`` low until the drain feed has ended, at
  least 2,048 cycles (1.8 us) after ``tlast``. Its egress carries the last
  256 samples per antenna with ``tlast`` on the final beat. The uplink gap
  covers this.
Throughput
  With egress ready the block accepts a beat on every stream in every cycle,
  8 samples per cycle against the radio's 7.0 samples per cycle at
  122.88 Msps.


Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and writes them to
``build/LEVEL/handoff``, one folder per level (``opl_slice`` and ``opl_top``):

=============  ===========================================================
View           Content
=============  ===========================================================
GDS            Layout of the slice and of the assembled top
LEF            Abstract of each level, with pins and blockages
Liberty        Timing model of each level, one file per corner (SS, FF)
Netlist        Final Verilog netlist, scan stitched
SPEF           Extracted parasitics per corner
SDC            Constraints by mode (``func``, ``shift``), port budgets, one file a mode
=============  ===========================================================

The slice views are needed only if the chip instantiates the slice on its
own. The pin order, the slice port budgets and the floorplan are described
in the specification.


Status
------

The sign-off status of each level, with the targets against the measured
results and the figures still open, is kept in the README. A level that has
not yet passed sign-off is listed there as such, and its views are built from
the best routed database.
