First runs of the top-level testbench
=====================================

The testbench was written from the interface specification by an engineer who had not written the
RTL, and was first run against the RTL at commit f1166cf.

Every one of the ten runs failed on the first APB read after reset: the ID register read
00000000 at cycle 316, where 4F504C10 was expected.

The APB register file registered read data only in the setup phase (``psel && !penable``). An access
whose setup phase fell while the logic was still in reset waited on ``pready`` = 0 and then completed
with the data registered during reset. The interface specification says such an access waits and then
completes normally. The register file now also registers read data in the first ready cycle of a waiting access
(commit a4c858f).

With that fixed, ``signoff run signoff/opl_top.toml --only lock,design,bench`` passed 9 of 10 runs.
The ``order`` run still failed::

    fail run/test=order: BENCH FAIL: 2 errors in test order, after: ERROR [cycle 21790] slot 2:
    WINDOW_COUNT 80, expected 82

The store bank completed a pair only when the two antennas' record counts were exactly one apart, so
after a burst of 32 samples on one antenna (an order breach) pairs fell out of step and the last
windows never completed. The bank now writes a waiting record alone, with its partner's power at
262,143, when a record of another window meets it, and window completion waits for every record and
every queued word of the window (commit e0a35b9).


.. list-table::
   :header-rows: 1

   * - Bench runs passing
     - f1166cf
     - a4c858f
     - e0a35b9
   * - ``signoff`` bench, top level
     - 0 of 10
     - 9 of 10
     - 10 of 10

The workload run gives ``FIGURE samples_per_cycle 8.000`` at every commit: all four streams are
accepted every cycle over 20 windows after the delay lines fill. The burst slot's egress data is not
checked, because the reference model does not model the 262,143 rule.
