Top global route and the first detailed route
=============================================

Run top 5 took the top's clock tree database (record ``top-clock-tree.rst``, -96.4 ps) through global
route and repair, with the slice's views of run slice D. The route stage's gate was raised to 100 ps
for this first route of the top, since the tree stage left a 16-gate counter decode in bank 5 and the
``egr0_tdata`` port wires short.

Global route and repair
-----------------------

No layer overflows, and repair took the worst slack from -154.9 to -44.5 ps::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              719038        346776           48.23%             0 /  0 /  0
    M3              953433        455440           47.77%             0 /  0 /  0
    M7              492020        118025           23.99%             0 /  0 /  0
    Total          4208649       1656979           39.37%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1149986 um
    6_GLOBAL_ROUTE: WNS -154.9 ps, TNS -64194.2 ps
    [INFO RSZ-0038] Inserted 491 buffers in 279 nets.
    [INFO RSZ-0051] Resized 2613 instances: 82 up, 0 up match, 0 down, 2531 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    6_GLOBAL_ROUTE_REPAIR: WNS -44.5 ps, TNS -1883.9 ps
    GLOBAL ROUTE GATE: setup -44.5 ps, hold 4.7 ps, limit 100 ps

The five worst paths after repair end at bank 4's SRAM write data (-44.5 ps), at the solver's
factor registers from the module sum's compare register (-43.6 and -39.9 ps), at a window-store
entry (-37.8 ps) and at a lane's product register (-35.3 ps). The bank 5 decode and the port wires
are no longer among them.

Detailed route, not finished
----------------------------

The first detailed route ran out of memory: at 30% of its first pass it held 20 GB beside another
18 GB run, and the kernel stopped it. The second passed 30% of the first pass in 8.5 minutes
(15,285 violations, 21.8 GB) and was stopped 7 minutes later, still at 30%, since it could not end
before the session closed. The first attempt had taken 8.7 minutes from 10% to 20% of that pass. The stage is now split in two: ``flow/groute.tcl`` writes
``6_groute.odb`` with the guides after the gate, and ``flow/route.tcl`` starts detailed routing from
it, so that a detailed route can start again without the 26 minutes of global route and repair. The
split stage ran once since and wrote ``6_groute.odb`` with the same figures (-44.5 ps, hold +4.7 ps,
1,863 s).

Not done: detailed route, ECO, final stage, GDS and the whole ``signoff`` run of the top, and the
flat timing across both levels, which needs the top's routed netlist and SPEF. The next detailed
route needs a session of its own with about 22 GB free, and its first pass should be read region by
region (violation map and congestion report) before settings change.

.. image:: opl_top_groute.png

The top at global route, drawn by ``flow/image.py`` from ``6_groute.odb``: the four slices' abstracts
west and east, the spine with the eight SRAMs and the logic between them, and the channel band across
the middle. The picture shows cells and the power grid, since the global route has no wires yet.
