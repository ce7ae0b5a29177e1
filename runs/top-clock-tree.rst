Top clock tree, first trials
============================

These trials ran the clock tree stage on the legal top placement of run top 4, with timing views of the
slice written by ``flow/views.tcl`` from its routed database and SPEF (6_route, before the final
stage), whose clock pin gives 372 ps rising and 411 ps falling of insertion delay at SS. The views of
the final slice database were written later and give 279 ps at SS; no top run has read them yet.

Tree builder alone
------------------

With the placed slice's views (8,675 ps of insertion delay, since a placed view has no tree), the
tree builder balanced the top's registers against the slices and inserted 4,544 delay buffers, with
9.5 ns of latency at the registers (``5_CTS_TREE: WNS -8840.5 ps``). With the routed views and the
unchanged stage, it padded the top's branches with chains of up to 13 delay buffers and still left the
registers 94 ps apart at SS::

    5_CTS_TREE: WNS -174.4 ps, TNS -44865.1 ps
    Inserted 6607 hold buffers
    5_CTS: WNS -190.7 ps, TNS -63367.7 ps

The solver and the attack stage sit two clock gates deep, and the tree builder hangs every gate at a
leaf of the tree above it, so without balancing the solver's lanes came 400 ps after the ungated
registers. The x1 clock gates also took up to 121 ps into the first buffer of their subtrees.

Branches balanced by measurement
--------------------------------

The top's branch of the clock stage now builds the structure itself and balances it after the tree:

- A trunk buffer at the centre of the core takes every sink but the slices' clock pins. Behind it the
  two root gates, the other 152 gates and the ungated registers each form a branch, and behind each root
  gate its own gates and registers do.
- Every clock gate is an ICGx3, which drives its subtree without the x1's delay.
- The tree builder runs without its own insertion-delay balancing. Each branch is then measured by its
  mean arrival at SS and padded with BUFx8 chains: inside the root gates, behind the trunk, at each
  gate's clock input, and last the trunk against each slice pin plus the view's insertion delay. The
  stage stops if a view gives more than the clock period.
- The top's constraints hold ``scan_en`` by case analysis in both sign-off modes, so hold repair leaves
  paths from ``scan_en`` out; the scan-shift paths into SI pins keep their repair.

::

    BALANCE solver: 2 branches at 555 560 ps, 3 chain buffers
    BALANCE attack: 2 branches at 489 476 ps, 1 chain buffers
    BALANCE trunk: 4 branches at 572 563 568 576 ps, 15 chain buffers
    BALANCE gates: 88 chain buffers up to 570 ps
    BALANCE slices: top at 595 ps, slices at 590 593 590 592 ps with 372.04410 ps inside

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged stage
     - Balanced branches
   * - After the tree (SS)
     - -174.4 ps, TNS -44.9 ns, 1,363 endpoints
     - -151.0 ps, TNS -17.7 ns, 647 endpoints
   * - Hold before repair
     - -123.9 ps, 8,770 endpoints
     - -68.0 ps, 7,926 endpoints
   * - Hold buffers
     - 6,607
     - 7,732
   * - After repair
     - -190.7 ps, TNS -63.4 ns; hold +13.4 ps
     - -102.9 ps, TNS -7.6 ns; hold +14.4 ps

The slices' registers now sit within 5 ps of the top's mean, where they sat 30 to 50 ps early before.
The run took 2,823 s on three threads.

Still open, and the next work on the top:

- Setup misses by 102.9 ps. The worst paths are port paths, not the tree: ``egr0_tdata[*]``, where a
  BUFx2 port buffer drives a long wire to the east edge (511 ps), and the slices' ``scan_out`` to the
  top's ``scan_out`` ports.
- Clock gate ``_153623_`` takes its enable from ``ing2_tvalid`` through logic, and its clock runs about
  200 ps ahead of its registers, so the path missed setup by 143 ps at the tree stage. The top's ingress
  register slice should take the enable from a flop.
- 7,732 hold buffers are too many; most sit on short SI and skid-register paths under a 15 ps margin
  over a tree that is now balanced. Where they went has not been broken down.
- The ingress skid registers of ``g_slice[1]`` clocked about 70 ps after the mean at the tree stage of
  an earlier trial, which sign-off's port skew would fail.
- The SRAMs' clock against their flops was not measured on the final trial.
- Without ``-scenes``, report_clock_latency puts the fast corner's minimum beside the slow corner's
  maximum, and report_clock_skew counts the slices' pins without their insertion delay, so both stage
  reports mislead on this design.

Second pass: port wires, SRAM clocks and hold cells
---------------------------------------------------

Run top 5 rebuilt the top through ``make`` at commit 101cc90 (synthesis to placement gave top 4's
figures again: -22.3 ps, TNS -166.3 ps) and ran the clock tree stage on the views of the signed-off
slice (372 ps of insertion delay at SS). Three causes were read off the trial's paths:

- The port buffers at the die edge were driven across up to 300 um with no repair in between, with
  slews near 1 ns at their inputs. ``repair_design`` now runs right after ``buffer_ports`` on the top.
- The SRAM model holds its inputs for 50 ps at every corner, which no fast flop path gives, and hold
  repair sized its delay cells at FF: three HB4 cells went onto write-data pins whose select logic is
  long, taking 430 ps at SS. The SRAM buffers now hang four levels above a leaf and are padded to 60
  ps before the top's mean, but four of the eight banks still clocked 10 to 17 ps after the mean,
  behind their clock gates' chains.
- After hold repair, every hold cell on a path that misses setup comes out again, and each hold miss
  that this leaves gets one delay cell at the input pin with the most setup slack along its path
  (``flow/hold_cells.tcl``), which delays the short data branch alone; hold repair then runs again.

::

    BALANCE srams: target 556 ps, SRAMs at 565 560 570 591 631 626 633 631 ps
    5_CTS: WNS -189.2 ps, TNS -30811.5 ps          (hold repair alone, 305 hold buffers)
    HOLD CELLS: 232 removed from paths that miss setup
    HOLD CELLS: 288 delay cells on side branches
    5_CTS: WNS -96.4 ps, TNS -16253.7 ps           (hold +14.8 ps, 424 more hold buffers)

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 4 trial
     - Top 5, hold repair alone
     - Top 5, hold cells on side branches
   * - Setup after repair (SS)
     - -102.9 ps, TNS -7.6 ns
     - -189.2 ps, TNS -30.8 ns
     - -96.4 ps, TNS -16.3 ns
   * - Hold after repair
     - +14.4 ps
     - -26.3 ps
     - +14.8 ps
   * - Hold buffers
     - 7,732
     - 305 (repair stopped short of its margin)
     - 305 + 288 side-branch cells + 424, less 232 removed

The hold-cell step ran in a session of its own on the stage's database (the same commands that the
stage now runs after its hold repair), since the stage's first run had taken 43 minutes. A trial that
tapped the SRAMs up to six levels high and put the gates' chains below them clocked the banks 40 to
140 ps late instead, through long wires from high in the tree, and was stopped. Still open at the tree
stage: a 16-gate decode of bank 5's ``complete_count`` (-96.4 ps, 834 ps of logic in x1 cells) and the
``egr0_tdata`` port wires (-93.9 ps), both repaired at global route (next record).

The stage now names the nets of its chains and branches apart from their buffers. Run top 5's
database still has 147 nets named after an instance, which Verilog cannot hold (the idle-power
check's bench failed on them); the final stage renames any such net.
