Top placement made legal
========================

Run top 3 had legalised all 90,395 cells and then failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (379).
    [ERROR DPL-0033] detailed placement checks failed.

The 379 cells were end caps and taps in the rows of the middle band (PHY_EDGE_ROW_441 to
TAP_TAPCELL_ROW_558). The band keeps room over the spine for the east slices' ingress and the west
slices' egress, and the floorplan drew it as a hard blockage with a 50% density limit. Global placement
reads the limit, but the detailed placer takes every hard blockage as a full one, so the band's rows
had no legal site left, not even for the taps that the floorplan had put there. The legaliser also
pushed every cell out of the band, which explains the 91 um moves and the 32% rise in wire length of
run top 3.

Three more causes showed up once the band was understood:

- The solver wants the centre of the spine, where the band is. Global placement pushed solver lanes
  sideways into the 11.8 um channels between the north and south slices, out to x = 403 um, so a lane
  was strung over about 300 um.
- Yosys merged equal registers across lanes: the lanes' ``s1_gain`` (16 copies into one) and
  ``s1_force`` (16 into 2), and the solver control's ``bank_request``, ``bank_write`` and
  ``bank_address`` (8 banks into one). One flop then fed the same cycle's logic in every lane or bank
  across the spine. The worst path of run top 3, ``u_solver.g_lane[0].u_lane.s1_gain`` to
  ``g_lane[4].result[13]``, was one of them, and the merged bank request was next at -545 ps.
- The reported 89% utilization counted the slices and banks. The top's own cells filled 59% of the
  spine's free area.

Fixes, all in the top's settings or guarded to the top:

- The place stage makes every hard blockage that carries a density limit soft after global placement.
- The spine width comes from the top's cell area at 56% of the spine's free area (TOP_SPINE_DENSITY).
  The floorplan prints::

      OUTLINE: 444.852 x 271.080 um (1.641:1), spine 109.512 um, channel 11.820 um
      SPINE: cells 11847 um2 with scan, free 21156 um2, density 56.0% (limit 65%)

  An outline of exactly 1.6:1 would have filled the spine to 65%, so the outline is 1.64:1, and the
  floorplan stops outside 1.6 +/- 0.05.
- The channels get a 10% density limit.
- Synthesis puts ``keep`` on the five registers above (SYNTH_KEEP_APART), since Yosys merges no two
  flops that both carry it.
- The top repairs once more on the legal placement (PLACE_LEGAL_REPAIR), since its wires are longer
  there than in global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top 3
     - Run top 4
   * - Global placement
     - reverted at overflow 0.200 (divergence)
     - reverted at overflow 0.215 (divergence)
   * - After repair_design (SS)
     - -590.3 ps, TNS -206.1 ns
     - -369.9 ps, TNS -77.6 ns
   * - After repair_timing
     - -151.6 ps, 658 endpoints
     - -26.2 ps, 19 endpoints
   * - Legalisation
     - max 91.4 um, wire length +32%
     - max 79.8 um, average 0.4 um, wire length +3%
   * - check_placement
     - DPL-0004 (379), DPL-0033
     - clean
   * - After the second repair (4_PLACE)
     - n/a
     - -22.3 ps, TNS -166.3 ps
   * - Vt mix
     - SLVT 3.2%
     - L 30,042, R 57,412, SL 3,124 (SLVT 3.4%)
   * - Global route of the placed design
     - n/a
     - 0 overflow, 34% usage, 1,015,489 um

.. image:: opl_top_place.png
   :alt: The legally placed top: four slices at the corners, the store banks in two columns in the spine, the middle band across

The worst setup paths left are the egress ports ``egr0_tdata[*]``, where a flop drives about 270 um of
wire to the east edge, and the worst register-to-register slack is -2.7 ps on ``s1_product``. Run
times on 5 threads: synthesis 152 s, floorplan 19 s, power grid 113 s, scan 115 s, placement 1,291 s.

Still open:

- Global placement still diverges and reverts to its best snapshot. It is not the band, the channel
  limits or the high-fanout nets, since a run without each still diverged. Legalisation now costs
  little, so it was left as it is.
- The solver's control flops ``gain_high`` and ``factor_mantissa`` still feed 8 to 16 lanes'
  multipliers within a cycle (-369.9 ps before repair). Repair closes them at placement, but a per-lane
  copy in the RTL may be needed once the clock tree's skew is real.
- This run read the slice's placed views (ideal clock). Its clock tree is the next stage and needs the
  routed slice's views, whose insertion delay the tree builder balances against.
