The design as Yosys reads it
============================

The first mutant run of the top (``signoff run signoff/opl_top.toml --only bench,mutants`` at commit
e0a35b9) stopped before drawing a mutant: with no mutant switched on, the workload run failed on the
design as Yosys reads it, while the same bench passed on the RTL in Verilator::

    ERROR [cycle 2885, 2564000] stream 1 antenna 24 slot 0 window 0 sample 0: got I -22 Q 0,
    expected I -4867 Q 0 (gain 4673)

The whole top was read with ``read_slang`` as sign-off does, written out as Verilog, and the bench run
on it; then one module at a time was swapped back to its Yosys reading. The solver, store, attack,
crossbar, sequencer, core control, channels and slice all passed; only the APB register file failed.
A small bench of that module alone showed the cause: after writing all eight module caps, the Yosys
reading held only cap 0, and likewise only the first weight word. The shadow registers were written as
a part-select at a variable offset on the left-hand side (``shadow_cap_module[21*word[2:0] +: 21] <=``),
which the reader turned into a write of field 0. Reads of the same form came out right.

Because synthesis uses the same reader, the synthesised top carried the same fault. Each field is now
written under a compare against a constant index (commit 3017ac5). The Yosys reading of the whole top
then passed the workload, slots, map_swap, caps and resets runs, and the mutant runs went ahead:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, general draw (bar 26)
     - Control draw (bar 14)
   * - opl_slice, e0a35b9
     - 21 of 30
     - 19 of 20
   * - opl_slice, 3017ac5
     - 25 of 30
     - 19 of 20
   * - opl_top, 3017ac5
     - 22 of 30
     - 15 of 20
   * - opl_top, 461bea8
     - 26 of 30
     - 15 of 20

The remaining slice survivors are the root gate's test pin, which only keeps the clock running while
``scan_en`` is low, and gain-stage resets whose values are never read. The top's remaining survivors
are a ring flag that every radio step rewrites before use, a bit of the radio decision's time index
that no compare reads, bit 25 of the window counter (about 4.3e9 cycles away) and a slice's root gate
enable (power only). These are arguments from reading the netlist, not proofs by a tool.
