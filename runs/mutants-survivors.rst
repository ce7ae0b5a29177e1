Mutant survivors answered
=========================

The mutant runs of both levels (``signoff run signoff/opl_slice.toml --only bench,mutants`` and the
same for ``signoff/opl_top.toml``, each with its own ``--out``) left the slice one short of its bar
and the top with four survivors in each draw. Every survivor was gone through, and a test added where
the ports or a clock gate can show it. The RTL is unchanged.

Before, at the same RTL::

    OPEN  mutants      1 of 2 items passed, 374 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 1098 s      (top: 26 of 30, control 15 of 20)

After::

    FAIL  mutants      2 of 3 items passed, 444 s
            fail pending/*: nothing fails under the pending row opl_slice:mutants: remove the row
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 872 s
            all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control pass 90 % (at least 70), 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - Level
     - General draw (bar 26 of 30)
     - Control draw (bar 14 of 20)
     - General draw, own bench alone
   * - opl_slice, before
     - 25
     - 19
     - 25
   * - opl_slice, after
     - 26
     - 19
     - 25
   * - opl_top, before
     - 26
     - 15
     - 26
   * - opl_top, after
     - 27
     - 18
     - 26

New tests
---------

- Clock gate monitors. A second bench (an extra bench of both configurations, runs ``workload`` and
  ``slots``) binds a monitor to every ICG cell. It fails when a gate's test enable differs from
  ``scan_en``, and when a slice's root gate passes a clock edge while the slice is idle, from 160
  cycles after the last egress beat of a drain until its stream offers the next beat. The 160 cycles
  cover the pad beats that may still follow the last real sample (at most ``WIN`` per antenna) and
  the pipeline. This catches the root gate's test pin inverted (slice mutant 6) and the root gate's
  enable stuck at 1 (top mutant 19). The monitor reaches inside the design, so it stays out of the
  bench that gate-level simulation and the release use.
- Pass length. Every slot without an order breach must read PASS_MAX equal to the 125 cycles of the
  specification's pass schedule, not only at or under 128. A bank that reports its window complete
  too early starts a pass one cycle late (top mutant 91, ``PASS_MAX 126``).
- Pads under hold and back-pressure. ``test=skew`` gains three slots of 6 windows and 1 sample, in
  which every antenna peaks once in windows 1 to 5. One stream stops for 400 cycles at the start of
  the last full window, so the other slices pad their last window under hold, and egress is ready in
  about half the cycles, so the pads also wait for credit with every antenna next in turn. This
  catches a pad counter that counts a stalled cycle (top mutant 100, ``WINDOW_COUNT 78, expected 79``)
  and a queue entry overwritten while two gains are queued (top mutant 101, antenna 11 of slot 2).

Each new check was seen to fail on the mutant it targets, run against the mutated design of the
sign-off run, and the bench passes on that design with no mutant switched on. Coverage stays at
100% of lines and branches at both levels, and the ten runs of the bench take 12.4 s of CPU time.

Survivors that change no output
-------------------------------

These are arguments from reading the design, not proofs by a tool.

- Slice 12, 31 and 102: reset of the gain stage's ``previous`` array (one address bit, one data bit,
  the reset lost). ``previous`` is read only on beats that start no window, and the first primed beat
  of every antenna (sample 256) starts window 16, which writes it. Before that the delayed samples
  are forced to zero, so the gain has no effect.
- Slice 14 and 30: the reset of the per-antenna window counter lost. The queue tags are written as
  the counter plus the lead and compared with the counter, so any start value cancels.
- Top 2: the operand ring's clip flag set on shift cycles (load and write-back). Every radio step
  writes the flags of all four rows before its decision commits them.
- Top 11: bit 25 of WINDOW_COUNT's increment stuck at 0. It needs 2^25 passes, about 4.3e9 cycles.
- Top 23: bit 5 of the radio decision's time offset inverted. The test accepts offsets 0 to 63 whose
  low three bits are under 4. Inverting bit 5 maps 0 to 63 onto itself with the same low bits and
  every other offset outside that range, so the decision never changes.
- Top 93 and 97: the pad pointer never advances, so a drain pads antenna 0 first instead of round
  robin. The pads stay inside the last window, so no order breach arises, and the interface
  specification leaves the order of egress beats inside a drain free.

Open
----

- At a release only the design's own bench counts. The slice then stays at 25 of 30, since its test
  pin mutant shows only in the clock gate monitor. The top stays at 26 of 30.
- The row ``opl_slice:mutants`` in signoff/pending must go, since nothing fails under it.
- The slice's gate-level simulation passed with the new bench (``--only gatesim``, 20 of 20 items,
  synthesised and final netlists, 623 s). The top's was not run, since the top has no final
  database yet.
