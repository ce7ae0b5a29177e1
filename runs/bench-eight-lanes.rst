Testbench on an 8-lane build
============================

``make bench8`` builds the top-level testbench against a copy of the sizing package with
``LANES`` = 8, written to ``build/tb8/``, so ``rtl/`` keeps the 16-lane plan of record. It runs the
8-lane cases in ``tests/cases/lanes8/``, which ``tests/gen_cases.py --lanes 8`` writes from the
reference model. The testbench now takes the window length, delay line, record position, pass bound
and window beat counts from the sizing package, so one set of sources serves both builds. At 16 lanes
nothing changes: the 16-lane case files still match the generator, and the ten 16-lane runs print
the same lines as the testbench of commit 136f70c.

The 8-lane set is the ten 16-lane scenarios and ``full_scale``. Two scenarios now state their sizes in
windows. The burst order of ``order`` sends two windows per antenna (32 samples at 16 lanes, 64 at
8 lanes), so that it still breaks the order rule, and ``core_reset`` stops its streams on a window
boundary. ``full_scale`` holds every sample of window 2 at -32768 on both rails, so every window sum
is exactly 2^36, the case that wrapped to a record of 0 in the plan. Half the antennas repeat it in
window 3 and one antenna per module in a second slot, and the window store is read back for those
windows.

Results
-------

RTL of commit 136f70c, Verilator 5.046, four threads, core clock 0.889 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cycles
     - Wall time
     - Notes at 8 lanes
   * - ``workload``
     - pass
     - 17,288
     - 0.56 s
     - 8.000 samples per cycle in and out over 22 windows of 256 cycles
   * - ``slots``
     - pass
     - 15,466
     - 0.46 s
     - one-window peak in each slot, idle gap between slots (R1)
   * - ``reset_peak``
     - pass
     - 8,919
     - 0.33 s
     - one-window peak in window 2 after reset (R2)
   * - ``map_swap``
     - pass
     - 30,426
     - 0.86 s
     -
   * - ``order``
     - fail
     - 37,457
     - 1.19 s
     - ``gain_late`` in the five burst slots, see below
   * - ``stall``
     - pass
     - 36,264
     - 0.99 s
     - streams at most 266 beats apart (bound 512)
   * - ``core_reset``
     - pass
     - 30,708
     - 0.85 s
     -
   * - ``skew``
     - pass
     - 39,167
     - 1.13 s
     -
   * - ``caps``
     - pass
     - 74,847
     - 1.51 s
     - window sums on the rounding boundary of bits 36:19
   * - ``resets``
     - pass
     - 210,393
     - 3.55 s
     -
   * - ``full_scale``
     - pass
     - 32,181
     - 0.73 s
     - record 131,072 and the model's raw gain read back from the store

Every slot that keeps the order rule reports ``PASS_MAX`` 233 cycles against the 8-lane bound of 256,
which is the 5-cycle landing and the 228-cycle solver of the specification's schedule. The whole
target took 46 s on four threads, 33 s of it for the build.

.. list-table::
   :header-rows: 1

   * - Top-level runs passing
     - Before
     - After
   * - 16-lane build (``make bench``)
     - 10 of 10
     - 10 of 10
   * - 8-lane build (``make bench8``)
     - not run
     - 10 of 11

The ``reload`` run joined both lists with the RTL change of 6a208a7. ``make bench8`` on a31dca7 (that
RTL; 545 s on one build job at the lowest priority, beside the top's detailed route) passes 11 of its
12 runs; ``order`` is the one miss, as below (its first error now at cycle 23,905, since the bench's
resets start with an edge, de5d5d7), and ``reload`` passes in 18.7 s.

The order miss
--------------

The ``order`` run fails in each of its five burst slots::

    ERROR [cycle 23938, 21281000] slot 3: STATUS gain_overrun, gain_late, order 011, model 001
    [cycle 23938] slot 3 checked: 128 samples per antenna, WINDOW_COUNT 58, PASS_MAX 649, STATUS 00000603

In the first burst slot antenna 0 of each lane sends windows 46 and 47 before antenna 1 starts.
Its delayed window 41 starts at cycle 20,628, but with ``LAG`` = 5 the gain of window 41 waits for
the pass of window 46, which closes only when antenna 7 has sent its first 32 samples. That gain
reached slice 0 at cycle 20,848 and was dropped. The two windows of a burst close 32 cycles apart,
so the passes queue up (``PASS_MAX`` 649), and the gains of the following drain windows arrive about
150 cycles late as well. The slice raises ``gain_late`` and holds the previous gain, as the interface
specification requires. The model has no cycle timing and predicts ``gain_late`` only for a pass that
never runs, so it expects the flag clear. The same slots pass at 16 lanes, where the lag of 12
windows leaves room for the burst.

The burst slots carry no egress check at either size. In a scratch copy of the case file with the caps
check switched on for them, the 8-lane build let windows out well over their caps::

    ERROR [cycle 23938, 21281000] slot 3 window 47: egress power of module 4 is 132359, cap 60000
    ERROR [cycle 23938, 21281000] slot 3 window 47: egress power of the radio is 579577, cap 400000

The same copy passes on the 16-lane build. The interface specification says that limiting around an
order breach is conservative. That holds at 16 lanes, but not at 8 lanes, where the short lag leaves
no room for an antenna that runs two windows ahead of its lane. No RTL fault was found here. The run
stays in ``make bench8`` as a listed miss until the specification decides what an 8-lane breach must
give.

Bad inputs
----------

Each of these failed on the 8-lane build, run from scratch copies in ``build/tb8/``:

* The meter taking sum bits 35:18 at 8 lanes. ``full_scale`` and ``caps`` failed from the first
  delayed sample on, and with every error printed the store read-back showed the plan's fault:
  ``slot 0 store bank 0 window 2 pair 0: power 0 gain 8192 / power 0 gain 8192, model power 131072
  gain 3901 / ...``.
* ``LAG`` = 12 at 8 lanes in the package copy. ``reset_peak`` and ``full_scale`` failed on the first
  delayed sample (``got I 5999 Q 0, expected I 2857 Q 0 (gain 3901)``).
* The applied gain of antenna 0 in window 2 of ``full_scale`` set to 8192 in a copy of the case
  file. The run failed on ``window 2 sample 0: got I -15604 Q -15604, expected I -16140 Q -16140``,
  and ``gen_cases.py --check`` reported the copy as differing from the generator.
* The 16-lane build on the 8-lane cases. It stopped on ``tests/cases/lanes8/full_scale.hex is
  missing or not a 16-lane case``.

What was not checked
--------------------

* Gate-level simulation, coverage, mutants and sign-off run on the 16-lane build only.
* All runs are at full rate. A stream that leads by a whole window at full rate, where the
  specification expects a negative gain margin at 8 lanes, is not among the cases. The ``skew`` run's
  streams start 24 to 64 cycles apart.
* A monitor bound to the gain stage in a scratch build (not part of the testbench) saw the earliest
  gain arrive 254 cycles before its window in ``workload`` and ``slots`` and 243 cycles before it in
  ``skew`` and ``stall``. The specification estimates 215 cycles for aligned streams.
* The egress data of the burst slots, as at 16 lanes, because the model does not follow the record
  staging of a breach.
* ``make bench8`` is not in CI. It runs in under a minute but fails on the ``order`` miss.
