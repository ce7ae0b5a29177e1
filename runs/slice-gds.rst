Slice to GDS and its first whole sign-off
=========================================

Run slice D takes the slice on its 166.4 x 128.0 um core (die 167.2 x 129.1 um) from placement to GDS
with the flow's own stages, eight threads throughout.

.. image:: opl_slice_route.png
   :alt: The routed slice: the delay-line SRAMs in two groups of four on the west edge, logic and pins on the east

Placement and clock tree
------------------------

Placement gave +11.5 ps at SS with ideal clocks. The clock tree put the root gate beside the clock pin
(``ROOT GATE: u_root_gate.u_icg (1756 pins)``), hung the eight SRAMs on the register tree, and repaired
to -6.6 ps (TNS -16.0 ps). The tree is long and uneven: the flops clock from 189 ps to 441 ps at SS,
and the ungated branch carries a chain of nine delay buffers at its root, which the tree builder added
to balance it against the gated one. Hold repair found 4,665 endpoints and left the ingress flops::

    [INFO RSZ-0046] Found 4665 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -63.538 | -20071.990 | g_lane[0].u_gain.queue_count[1][0]$_SDFF_PN0_/SI
        final |       5 |       5 |            0 |    +3.4% | -11.380 |    -13.596 | u_ingress.credit[0]$_SDFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Routing
-------

Global routing had no overflow (M2 35%, M3 27% of the derated tracks) and repair brought setup to
+4.6 ps. Detailed routing took 87 minutes (10.75 CPU hours, 19.2 GB at its peak)::

    [INFO DRT-0195] Start 0th optimization iteration.    Completing 100% with 7269 violations.
    [INFO DRT-0195] Start 1st optimization iteration.    Completing 100% with 1079 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.    Completing 100% with 654 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.    Completing 100% with 10 violations.
        Completing 100% with 0 violations.
    DETAILED ROUTE: 0 markers, antenna violations: 0

The extracted routed database read +2.4 ps of setup at SS and -27.9 ps of hold at FF, all of it on
ingress flops (``credit``, ``resync``, ``ing_tready``, ``drain``, ``in_last``).

Hold at the ingress flops
-------------------------

The ingress flops clock about 82 ps after the registers' mean at FF, while their inputs arrive at the
mean plus a short path from ``egr_tready`` or ``ing_tvalid``. Their data pins also end the credit
paths, which run 387 ps of logic after the 400 ps input budget and keep only 42 ps of setup slack at
SS, so repair_timing would not add delay at the pin and stopped with RSZ-0064. Along the hold path the
setup slack is uneven, though: from ``egr_tready`` to ``ing_tready``, the XOR input ``_73364_/B``
keeps 209 ps while the pins after the merge keep 42 ps. The ECO stage now puts a delay cell at the
input pin with the most setup slack along each remaining hold path. On the routed database that took
hold from -27.9 ps to +10.2 ps and left setup at +2.4 ps.

The first ECO runs failed twice, and each failure changed the stage:

- ``[ERROR GRT-0116] Global routing finished with congestion`` in the incremental global route: the
  routed wires fill its grid, so it now allows congestion and leaves it to the detailed router.
- ``[ERROR DRT-1231] Pin g_lane\[0\].u_delay.odd_half\[5\]\[15\]$_DFF_P_/SE does not have access
  point``, on a flop 100 um from any change, which the router reports while it goes on. Locking the
  old cells during legalisation did not stop it. The stage now reads the router's log, removes the
  wires of every net on the named cell, and routes again.

The retry then stalled: its first pass stood at 6,995 violations at 90% after 19 minutes, which is a
reroute of most of the block rather than of 31 nets. It was stopped, and the signed-off slice database
has no ECO round (ECO_REPAIR=0). Mending hold by ECO on this routed database is open.

First whole sign-off
--------------------

While the ECO ran, a copy of the routed database went through the final stage unrepaired
(ECO_REPAIR=0) and ``signoff`` whole, to find the other misses early. The slice's own database was then
built the same way, and its whole run (``signoff run signoff/opl_slice.toml --record``, figures in
``runs/signoff.csv``) gave the same results. The final stage first stopped on
``[ERROR DPL-0050] No fillers found for LVTN``: every Vt flavour has its own implant layer, so it now
places fillers of all three. The run passed lock,
size, structure, design, placement, equivalence, crossings, LVS, parasitics, corners, grid,
exceptions, constrained, sdc, coverage, power, macros, routing, bench, IR drop and gate-level
simulation. It failed three checks:

- hold: -27.1 ps at FF, ``egr_tready`` to ``u_ingress.credit[0]``, 7 of 14,593 endpoints, the misses
  that the ECO repairs.
- electrical: six pins over the FF library's 0.32 ns slew limit, worst ``_67697_/A1`` at 0.3216 ns,
  on a 98-pin net driven by a BUFx10 from placement repair. The ECO now runs repair_design with a 10%
  margin.
- clocks: port skew, ``u_ingress.in_last`` at 266.9 ps against a mean of 218.3 ps at FF (48.6 ps, at
  most 44.45 ps), 28 of 1,206 port registers over at FF and 6 at TT. These are the same late ingress
  flops. No ECO repairs this yet: the tree's ungated branch must bring them earlier.

With the three misses listed in ``signoff/pending``, the slice's run ends::

    SIGNOFF OPEN opl_slice (not signed off): 23 passed; open: mutants, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff-slice-D.txt`` beside this record keeps the verdict line of every check from that run.
