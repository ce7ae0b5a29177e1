Design review
=============

The architecture plan was reviewed against the customer requirements before
design work by working concrete cases through it. Cases R1 to R11 come from
the first review and S1 to S6 from a second review of the same plan. Every
case below held for the plan as it then stood, and the specification now
carries each fix. Tests are runs of the top-level testbench (``test=NAME``)
unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At a slot end the gains of the last zero windows arrive 37 and 165
       cycles after the last drain beat, when the slice clock is gated off.
       The link carries no window number, so every later window takes the
       next window's gain and a one-window peak leaves at 2.3 times its
       clipped power.
     - high
     - Gain link register and queues are on the ungated branch. The slice
       counts gain arrivals per antenna, so each gain belongs to one window,
       and a late gain is dropped. The root gate closes only when the
       pipeline and the record path are empty.
     - ``test=slots``: two slots with an idle gap of at least 1,000 cycles
       and a one-window peak in each, every window checked against the
       model, ``gain_late`` and ``gain_overrun`` clear.
   * - R2
     - After reset the attack sends gains for windows -12 to -1 from store
       words never written, and windows 0 to 3 can take random gains of up
       to nearly 2.0.
     - high
     - No gain is sent for a window below 0, and arrival 0 is the gain of
       window 0 (window 0 is flat at g(0), see S2).
     - ``test=reset_peak``: reset, a peak in window 2, egress windows 0 to
       20 checked against the model, both flags clear.
   * - R3
     - With the linear level clip(L, w) = 4·L·w, eight antennas at
       p = 100,000 under a module cap of 790,000 get gain 0.990 with all
       weights 255 but 0.806 with all weights 64.
     - high
     - Geometric level, clip = w·T(L) / 256 with T from 1 to 2^26 in
       steps of 7.35 %, and S(L) = sqrt(T(L)). Identical gains for weights
       64 and 255 are not reachable on a geometric grid with a
       multiplicative weight. The same case now gives 7954 (0.971) for
       weight 64 and 8093 (0.988) for weight 255, within one level step
       (3.6 % in gain).
     - ``test=caps``: equal weights of 64 and 255 on the same powers,
       checked against the model. The model's own tests check that the
       gains for weights 1, 64 and 255 are within one level step and none
       falls to the 0.806 of the old grid.
   * - R4
     - A map commit in traffic switches the gain path at once, while the
       attack still sends gains built 12 windows earlier under the old map.
       Swapping two lanes sends a quiet lane's 1.0 to a lane that peaks at
       4 times its clip.
     - high
     - A commit that changes the map applies only when the core is idle.
       The 16 windows before idle are drain zeros on every stream, so the
       old-map words that later attacks read all give 1.0 whatever the map.
     - ``test=map_swap``: a swap committed mid-slot applies after the
       drain, and every window before and after is limited as the model
       says.
   * - R5
     - If antenna 7 sends windows w and w+1 back to back, the two windows
       close 16 cycles apart and the pass for w+1 ends about 197 cycles
       after its last record (bound 128).
     - high
     - Within a lane every antenna finishes window w before any starts
       w+1, so windows close at least 128 cycles apart at full rate. A
       breach is still processed and raises the sticky ``order`` flag.
     - ``test=order``: a burst order raises ``order``. A permuted
       round-robin keeps PASS_MAX at or under 128 cycles.
   * - R6
     - With ``egr3_tready`` low for 77 windows, slices 0 to 2 run on and
       overwrite the store words that slice 3's waiting windows need, and
       the offset lasts until a core reset.
     - high
     - The top holds any slice that is a full window ahead of the slowest,
       stopping its ingress and its drain.
     - ``test=stall``: a 100-window stall of ``egr3_tready``, then a slot
       checked window by window against the model, no data lost.
   * - R7
     - After a core reset alone the active set returns to unity gain while
       the shadow still holds the caps, and traffic resumes unlimited until
       software commits again.
     - high
     - The APB side reloads the shadow set through the commit handshake
       before any ingress is taken (only when ``shadow_valid`` is set, see
       S5). A sticky ``core_reset`` bit records the reset, and power-on
       waits for the first commit.
     - ``test=core_reset``: core reset alone mid-traffic with caps 3 dB
       under the traffic power, first window after the reset checked
       against the caps and the model.
   * - R8
     - A slice that sees ``tlast`` 8 samples early drains at one beat per
       cycle while the last stream still arrives at 0.874 beats per cycle,
       and runs 9 samples per antenna ahead.
     - medium
     - The drain obeys hold (R6).
     - ``test=skew``: a slot end with 8 samples of skew between streams,
       tail windows checked against the model, no flag raised.
   * - R9
     - Without registers in the top, ``ing*_tready`` and the egress of the
       far slices miss their budgets. The NE slice's ingress pins are about
       278 um from the west edge, and 462 ps must cover clock to output,
       the wire and the skew between top and slice registers.
     - high
     - A register slice with a skid buffer per stream in the top, placed
       in the spine beside each slice's pins.
     - Flat timing at SS with extracted parasitics, slack on every
       ``ing*`` and ``egr*`` port (run record). On the routed top of run
       top 6 it misses: ``ing*`` setup -36.1 ps (``ing1_tvalid`` into a
       fine clock gate's enable) and ``egr*`` setup -9.9 ps at SS, ``ing*``
       hold -7.8 ps at FF; listed in ``signoff/pending``
       (``runs/top-signoff.rst``).
   * - R10
     - At 8 lanes the delay line is 8 windows, so a 12-window attack lag
       delivers every gain after its window has left, and a 32-sample sum
       reaches 2^36, so bits 35:18 wrap to a record of 0 at full scale.
     - high
     - At 8 lanes the record takes bits 36:19 and the lag is 5 windows. A
       stream that leads by a full window still has a negative gain margin
       at full rate at 8 lanes, which stays open for that variant.
     - ``make bench8``: the top-level testbench on an 8-lane build against
       the model's 8-lane cases, 11 of 12 runs passing. ``test=full_scale``
       holds window 2 at -32768 on both rails, and the store reads back
       record 131,072 with the model's gain. ``test=reset_peak`` and
       ``test=slots`` carry one-window peaks. ``test=order`` is a listed
       miss: two-window bursts make gains late at 8 lanes, and limiting
       around that breach is not conservative (run record "Testbench on an
       8-lane build").
   * - R11
     - The shadow set alone is 512 + 168 + 24 + 24 + 2 = 730 flops, over
       the 700-flop chain limit, so one APB chain cannot hold it.
     - medium
     - Two APB chains. Chain counts follow the synthesized flop counts,
       which also gave 12 chains per slice and 22 core chains at the top, so
       the top has 72 scan ports each way.
     - Scan target check (every chain at 700 flops or fewer) and the scan
       shift simulation through every chain.
   * - S1
     - With T ending at 2^18, weights of 1, eight powers of 100,000 and a
       module cap of 790,000, level 255 fails and level 254 clips every
       antenna to 975. The gains fall to 0.099 (a 20 dB cut), where weights
       of 255 give about 0.97.
     - high
     - T extends to 2^26 in 255 geometric steps (7.35 %), with the clip
       multiplier and S(L) widened to match. Weight 1 at level 254 now
       clips at 262,144, above the largest record. The case gives
       L_m = 240, clip 97,056 and gain 8064 (0.984), for a module power of
       775,195.
     - The model's own tests, weight-1 case with L_m, clip and gain.
       ``test=caps`` has no weight-1 slot.
   * - S2
     - After a core reset under an input at four times the cap, g(0) is
       0.5, but window 0 ramps from 1.0 down to 0.5. Its mean squared gain
       is at least 0.56 instead of 0.25, so it leaves at about 2.2 times
       the cap.
     - high
     - Window 0 after a core reset is scaled flat by g(0). The delayed
       samples before it are zero and need no ramp.
     - ``test=core_reset``, first window after release at four times the
       cap.
   * - S3
     - A core reset mid-traffic restarts every slice at window 0 from
       wherever its stream was, so streams 8 samples apart stay misaligned.
       A 16-sample peak at half the radio cap per slice is then split over
       two windows on one slice and leaves at about 1.2 times the cap.
     - high
     - After a core reset every stream discards its beats up to and
       including its next ``tlast``. The next beat is sample 0 of window 0
       on all four streams.
     - ``test=core_reset``: the core is reset with stream 0 at sample 1,000
       and the others at 1,008, each stream resyncs through its own
       ``tlast``, and a peak in window 0 on every antenna of all four slices
       is checked against the model, the caps and the store read-back.
   * - S4
     - A commit that swaps lanes 0 and 1 in the map and swaps caps 0 and 1
       applies the caps at the next window boundary and the map at idle.
       Until the uplink gap, lane 0 runs under a cap four times its own.
     - high
     - A commit that changes the map applies all its fields together once
       the core is idle. Any other commit applies at the next window
       boundary.
     - ``test=map_swap``, map and caps swapped in one commit mid-slot.
   * - S5
     - A core reset loads the shadow set, so values written but not yet
       committed (a raised cap, half of a map swap, or a set cleared by an
       earlier APB reset) become active.
     - high
     - An APB-side ``shadow_valid`` bit is set by an applied commit and
       cleared by any shadow write and by an APB reset. After a core reset
       the shadow set is reloaded only if it is set, otherwise the core
       waits for a commit.
     - ``test=core_reset``: a shadow write without a commit, then a core
       reset, ingress stays closed until the commit. ``test=resets``: an
       APB reset, then later a core reset alone, with the same checks.
       ``test=reload``: a capture or a shadow write in each cycle from the
       core reset's release to the end of the reload.
   * - S6
     - With ``tlast`` at the end of every transmit slot, each of several
       consecutive downlink slots starts a drain, which refuses ingress for
       at least 2,048 cycles and puts 256 zero samples per antenna between
       slots.
     - medium
     - ``tlast`` marks the last beat before an uplink gap and must stay low
       between consecutive transmit slots.
     - ``test=slots``: consecutive slots without ``tlast`` between them
       leave without a gap.
