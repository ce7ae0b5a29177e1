# Stages after placement, included by the top-level Makefile after flow/flow.mk, whose stamp and stage
# macros they use. The clock tree stage is the one that flow.mk defines, and it runs flow/cts.tcl.

# Threads of the stages from the clock tree on, pinned by level, since a run repeats exactly only at a
# fixed thread count.
opl_slice_THREADS ?= 6
opl_top_THREADS ?= 8
# The detailed route has threads of its own: the top's takes most of a working day at eight (run top 6
# routed, 3 h 33 min for five passes) and runs alone, so it takes twelve of the machine's fifteen cores.
# The slice's took 2 h 06 min at six (slice G); it too runs alone, before the top can be placed on the
# slice's views, so it takes twelve as well. On the machine of runs slice J and top 25, about twice as
# slow (the top's placement took 1,367 s against run top 14's 666 s), the top's route takes fourteen, so
# that it and its ECO route each end within one working session.
opl_slice_ROUTE_THREADS ?= 12
opl_top_ROUTE_THREADS ?= 14
KLAYOUT ?= klayout
asap7_dir := $(FLOW_HOME)/platforms/asap7

# SETTINGS BY LEVEL AND STAGE
# A global route whose worst setup or hold slack is beyond ROUTE_SLACK_LIMIT_PS stops the flow before
# detailed routing.
opl_slice_ROUTE := $(opl_slice_PLACE) ROUTE_SLACK_LIMIT_PS=50

# The ECO stages repair the extracted timing of the routed database (flow/eco.tcl). The first may add
# cells and then routes the slice again in detail from its guides; the second swaps thresholds only, on
# the first one's extracted result. ECO_REPAIR=0 passes the database on unchanged, with its misses
# reported. The slice's round in held mode (below, at the top's settings) took 449 s on twelve threads
# against 6,164 s for the full route, and the router counted 0 markers; but sign-off's routing and DRC
# checks then found 19 corner-spacing markers on M2 and M3, each between a routed net and a held one
# (run slice O, runs/slice-O.rst). The router does not see a corner of its new wires against a held
# net's wires, so the slice keeps the full route.
ECO_REPAIR ?= 1
opl_slice_ECO := $(opl_slice_ROUTE) ECO_REPAIR=$(ECO_REPAIR) ECO_ROUTE=all
# The top's first route starts from -96 ps at the tree stage, on a counter path of bank 5 and the egress
# port wires, so that the level has a routed database to read; its limit comes back to 50 once those close.
# ROUTE_PASSES=16 is the top's default cap, which the first ECO round's route takes; the first detailed
# route takes three passes (below), and markers that the round leaves go on with the database to
# sign-off's routing check. Run top 16 took 28, 40, 32 and 20 minutes for its first four passes at
# twelve threads and then 5, 4, 3 and 3 minutes for passes five to eight, on 608 to 136 markers.
# The global route's settings for the top (flow/groute.tcl): padding in the squares of densest pins, the
# clock ports three tracks clear of other pins, a 30% slew margin, and delay cells to 12 ps of hold.
opl_top_ROUTE := $(opl_top_PLACE) ROUTE_SLACK_LIMIT_PS=100 ROUTE_PASSES=16 PIN_DENSITY_LIMIT=22.5 CLOCK_PIN_TRACKS=3 \
  GROUTE_SLEW_MARGIN=30 TOP_HOLD_TARGET_PS=12
# The detailed route stage's settings. The top's first detailed route is capped at three passes, so
# that it ends within the working session that starts it: in run top 27, on fourteen threads, pin access
# and passes 0 to 2 took about 2 h 50 min (35,450, 7,617 and 6,166 violations), pass 3 another 40
# minutes (621), and passes 4 to 7 another 45 (91), after which the router's "guides tiles" passes ran
# on one thread (pass 8: 53 min for 91 to 48). The first ECO round routes every net again from the
# guides (below), so the first route serves that round's extraction and repair, and its markers do
# not reach the round's result.
opl_slice_DROUTE := $(opl_slice_ROUTE)
opl_top_DROUTE := $(opl_top_ROUTE) ROUTE_PASSES=3
# The top's first ECO stage adds buffers and delay cells (30 ps of hold on paths from the stream ports
# and the slices' outputs) and then routes the top again in detail from its guides, as the slice's
# round does; that route starts afresh, so the first route's markers do not carry over. The held mode
# (ECO_ROUTE=held, flow/hold.tcl, flow/held_route.tcl) routed only the changed nets and the nets in
# markers while every other net was held as fixed special wires, but the router judges no corner
# spacing between its min-area patches and held wires, both fixed shapes to it: on the slice the held
# round counted 0 markers where sign-off found 19 (run slice O), and with the patches checked after
# each try (flow/held_check.tcl) 5 were still left after five tries (trial slice O-check,
# runs/slice-O.rst). It stays in the tree and no level selects it. The incremental mode, which keeps
# the other nets' wires as ordinary wires, did not route clean (runs top 19 and 21), since the router
# rips those up about the nets that it routes. Markers that the full route leaves go on with the
# database to sign-off's routing check.
opl_top_ECO := $(opl_top_ROUTE) ECO_REPAIR=$(ECO_REPAIR) ECO_ROUTE=all ECO_PORT_HOLD_MARGIN_PS=30
# The full route moves the clock wires too, and run top 20 left two scan hold paths and a few setup paths
# after it. A third round (6_3_eco, make LEVEL-eco_trim, flow/eco_trim.tcl) changes the flavour of flops
# and clock buffers on those paths only, so that no wire changes. An incremental route of repaired nets
# in the routed top did not come out clean (run top 21). Both levels finish from the third round, which
# passes on a database without misses unchanged. In run slice I the second round's hold swap cost the
# reset paths 8 ps of setup (-1.5 ps at its end).
# The global route stage's script: the top's wraps flow/groute.tcl so that an incremental route that
# leaves overflow is followed by a full one (flow/groute_top.tcl).
opl_slice_GROUTE_TCL := flow/groute.tcl
opl_top_GROUTE_TCL := flow/groute_top.tcl

opl_slice_FINISH_STAGE := 6_3_eco
opl_top_FINISH_STAGE := 6_3_eco

# Stream files, with the layer map of the platform's KLayout technology. The SRAM has no layout.
backend_lefs := $(asap7_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(asap7_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(asap7_dir)/lef/fakeram_256x64.lef
backend_gds := $(foreach vt,L R SL,$(asap7_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
opl_slice_STREAM_LEFS := $(backend_lefs)
opl_slice_STREAM_GDS := $(backend_gds)
opl_top_STREAM_LEFS := $(backend_lefs) $(FLOW_BUILD)/opl_slice/views/opl_slice.lef
opl_top_STREAM_GDS := $(backend_gds) $(FLOW_BUILD)/opl_slice/6_final.gds

define backend_level
# Threads are pinned for every stage that these targets build.
$$($(1)_DIR)/5_cts.odb $$($(1)_DIR)/6_groute.odb $$($(1)_DIR)/6_route.odb $$($(1)_DIR)/6_1_eco.odb \
  $$($(1)_DIR)/6_1_fix.odb $$($(1)_DIR)/6_2_eco.odb $$($(1)_DIR)/6_3_eco.odb $$($(1)_DIR)/6_final.odb: \
  NUM_THREADS = $$($(1)_THREADS)
# The first ECO stage routes the slice again in detail, so it takes the route's threads too: at six it
# took 3,823 s of run slice H's 6,890 s, and the slice's route at twelve threads led to the same
# figures as at six (run slice H's ECO input, swaps and ECO passes equal run slice G's).
# The route repair stage, outside the chain, routes in detail too.
$$($(1)_DIR)/6_route.odb $$($(1)_DIR)/6_1_eco.odb $$($(1)_DIR)/6_1_fix.odb: NUM_THREADS = $$($(1)_ROUTE_THREADS)

# ROUTE
# Global route and its repair, then detailed route, each with its own checkpoint.
$$($(1)_DIR)/stamps/groute: $$($(1)_DIR)/5_cts.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/groute.tcl $$(filter-out flow/groute.tcl,$$($(1)_GROUTE_TCL)) constraints/$(1).sdc $$($(1)_VIEWS) $$($(1)_DIR)/5_cts.odb,$$($(1)_ROUTE))
$$($(1)_DIR)/6_groute.odb: $$($(1)_DIR)/stamps/groute
	$$(call run_stage,$(1),groute,$$($(1)_ROUTE),$(OPENROAD) -exit -no_init $$($(1)_GROUTE_TCL))

$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/6_groute.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/route.tcl $$($(1)_VIEWS) $$($(1)_DIR)/6_groute.odb,$$($(1)_DROUTE))
$$($(1)_DIR)/6_route.odb: $$($(1)_DIR)/stamps/route
	$$(call run_stage,$(1),route,$$($(1)_DROUTE),$(OPENROAD) -exit -no_init flow/route.tcl)

# ECO
$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/6_route.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/extract.tcl flow/eco.tcl flow/hold.tcl flow/held_route.tcl flow/held_check.tcl flow/vt_swap.tcl constraints/$(1).sdc $$($(1)_VIEWS) $$($(1)_DIR)/6_route.odb,$$($(1)_ECO))
$$($(1)_DIR)/6_1_eco.odb: $$($(1)_DIR)/stamps/eco
	$$(call run_stage,$(1),eco_extract,EXTRACT_DB=$$($(1)_DIR)/6_route.odb EXTRACT_SPEF=$$($(1)_DIR)/6_route.spef,$(OPENROAD) -exit -no_init flow/extract.tcl)
	$$(call run_stage,$(1),eco,$$($(1)_ECO) ECO_STAGE=6_1_eco ECO_LOG=$$($(1)_DIR)/logs/eco.log ECO_INPUT=$$($(1)_DIR)/6_route.odb ECO_SPEF=$$($(1)_DIR)/6_route.spef ECO_OUTPUT=$$@,$(OPENROAD) -exit -no_init flow/eco.tcl)

# ROUTE REPAIR, OUTSIDE THE CHAIN
# make LEVEL-eco_fix routes again, in the routed level, the nets about the markers that the first
# round's route left (flow/eco_fix.tcl), from the round's database and marker report, with every other
# net held. No stage reads its database. Its trial on the routed slice (make eco_fix-trial) passed at
# d2916b1 by the router's count (runs/held-route.rst); no sign-off check read it, and held routes leave
# corner-spacing markers that the router does not count (runs/slice-O.rst), which each of its routes
# now checks at the patches (flow/held_check.tcl).
$$($(1)_DIR)/stamps/eco_fix: $$($(1)_DIR)/6_1_eco.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/eco_fix.tcl flow/hold.tcl flow/held_route.tcl flow/held_check.tcl $$($(1)_VIEWS) $$($(1)_DIR)/6_1_eco.odb $$($(1)_DIR)/reports/6_1_eco_drc.rpt,$$($(1)_ROUTE))
$$($(1)_DIR)/6_1_fix.odb: $$($(1)_DIR)/stamps/eco_fix
	$$(call run_stage,$(1),eco_fix,$$($(1)_ROUTE) FIX_STAGE=6_1_fix FIX_LOG=$$($(1)_DIR)/logs/eco_fix.log FIX_INPUT=$$($(1)_DIR)/6_1_eco.odb FIX_DRC=$$($(1)_DIR)/reports/6_1_eco_drc.rpt FIX_OUTPUT=$$@,$(OPENROAD) -exit -no_init flow/eco_fix.tcl)

$$($(1)_DIR)/stamps/eco_vt: $$($(1)_DIR)/6_1_eco.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/extract.tcl flow/eco.tcl flow/hold.tcl flow/held_route.tcl flow/held_check.tcl flow/vt_swap.tcl constraints/$(1).sdc $$($(1)_VIEWS) $$($(1)_DIR)/6_1_eco.odb,$$($(1)_ECO))
$$($(1)_DIR)/6_2_eco.odb: $$($(1)_DIR)/stamps/eco_vt
	$$(call run_stage,$(1),eco_vt_extract,EXTRACT_DB=$$($(1)_DIR)/6_1_eco.odb EXTRACT_SPEF=$$($(1)_DIR)/6_1_eco.spef,$(OPENROAD) -exit -no_init flow/extract.tcl)
	$$(call run_stage,$(1),eco_vt,$$($(1)_ECO) ECO_ROUTE=none ECO_STAGE=6_2_eco ECO_LOG=$$($(1)_DIR)/logs/eco_vt.log ECO_INPUT=$$($(1)_DIR)/6_1_eco.odb ECO_SPEF=$$($(1)_DIR)/6_1_eco.spef ECO_OUTPUT=$$@,$(OPENROAD) -exit -no_init flow/eco.tcl)

$$($(1)_DIR)/stamps/eco_trim: $$($(1)_DIR)/6_2_eco.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/extract.tcl flow/eco_trim.tcl flow/vt_swap.tcl constraints/$(1).sdc $$($(1)_VIEWS) $$($(1)_DIR)/6_2_eco.odb,$$($(1)_ECO))
$$($(1)_DIR)/6_3_eco.odb: $$($(1)_DIR)/stamps/eco_trim
	$$(call run_stage,$(1),eco_trim_extract,EXTRACT_DB=$$($(1)_DIR)/6_2_eco.odb EXTRACT_SPEF=$$($(1)_DIR)/6_2_eco.spef,$(OPENROAD) -exit -no_init flow/extract.tcl)
	$$(call run_stage,$(1),eco_trim,$$($(1)_ECO) ECO_STAGE=6_3_eco ECO_INPUT=$$($(1)_DIR)/6_2_eco.odb ECO_SPEF=$$($(1)_DIR)/6_2_eco.spef ECO_OUTPUT=$$@,$(OPENROAD) -exit -no_init flow/eco_trim.tcl)

# FINISH
$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/$$($(1)_FINISH_STAGE).odb flow-force
	$$(call content_stamp,flow/common.tcl flow/finish.tcl constraints/$(1).sdc $$($(1)_VIEWS) $$($(1)_DIR)/$$($(1)_FINISH_STAGE).odb,$$($(1)_ROUTE))
$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v &: $$($(1)_DIR)/stamps/final
	$$(call run_stage,$(1),final,$$($(1)_ROUTE) FINISH_DB=$$($(1)_DIR)/$$($(1)_FINISH_STAGE).odb,$(OPENROAD) -exit -no_init flow/finish.tcl)

# The technology file names its LEFs relative to the DEF's folder, where KLayout looks for them.
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.def $$(filter $(FLOW_BUILD)/%,$$($(1)_STREAM_GDS))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(asap7_dir)/KLayout/asap7.lyt \
	  --output $$($(1)_DIR)/klayout.lyt --lef-files $$(abspath $$($(1)_STREAM_LEFS)) --reference-dir $$($(1)_DIR)
	env GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$< \
	  -rd in_files="$$($(1)_STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$$@ \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $$($(1)_DIR)/logs/gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each timing view and each SPEF is written in a session of its own corner.
$(1)_HANDOFF := $$($(1)_DIR)/handoff
$$($(1)_HANDOFF)/$(1).lef: $$($(1)_DIR)/6_final.odb flow/views.tcl
	$$(call run_stage,$(1),handoff_lef,VIEW_DB=$$< VIEW_DIR=$$($(1)_HANDOFF) VIEW_CORNER=slow VIEW_KIND=lef,$(OPENROAD) -exit -no_init flow/views.tcl)
$$($(1)_HANDOFF)/$(1)_%.lib: $$($(1)_DIR)/6_final.odb $$($(1)_HANDOFF)/$(1)_%.spef flow/views.tcl constraints/$(1).sdc
	$$(call run_stage,$(1),handoff_$$*,VIEW_DB=$$< VIEW_DIR=$$($(1)_HANDOFF) VIEW_CORNER=$$* VIEW_KIND=lib VIEW_CLOCK_TREE=1 VIEW_SPEF=$$($(1)_HANDOFF)/$(1)_$$*.spef,$(OPENROAD) -exit -no_init flow/views.tcl)
$$($(1)_HANDOFF)/$(1)_%.spef: $$($(1)_DIR)/6_final.odb
	@mkdir -p $$(dir $$@)
	cp $$($(1)_DIR)/6_final_$$*.spef $$@
# One SDC a mode, in a session with both corners' extracted parasitics (flow/views.tcl).
$$($(1)_HANDOFF)/$(1)_func.sdc $$($(1)_HANDOFF)/$(1)_shift.sdc: $$($(1)_HANDOFF)/$(1)_%.sdc: $$($(1)_DIR)/6_final.odb \
  $$($(1)_HANDOFF)/$(1)_slow.spef $$($(1)_HANDOFF)/$(1)_fast.spef flow/common.tcl flow/views.tcl constraints/$(1).sdc
	$$(call run_stage,$(1),handoff_sdc_$$*,VIEW_DB=$$< VIEW_DIR=$$($(1)_HANDOFF) VIEW_CORNER=slow VIEW_KIND=sdc VIEW_MODE=$$* \
	  VIEW_SPEF_SLOW=$$($(1)_HANDOFF)/$(1)_slow.spef VIEW_SPEF_FAST=$$($(1)_HANDOFF)/$(1)_fast.spef,$(OPENROAD) -exit -no_init flow/views.tcl)
$$($(1)_HANDOFF)/$(1).v: $$($(1)_DIR)/6_final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$$($(1)_HANDOFF)/$(1).gds: $$($(1)_DIR)/6_final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

.PHONY: $(1)-groute $(1)-route $(1)-eco $(1)-eco_fix $(1)-eco_vt $(1)-eco_trim $(1)-final $(1)-handoff
$(1)-groute: $$($(1)_DIR)/6_groute.odb
$(1)-route: $$($(1)_DIR)/6_route.odb
$(1)-eco: $$($(1)_DIR)/6_1_eco.odb
$(1)-eco_fix: $$($(1)_DIR)/6_1_fix.odb
$(1)-eco_vt: $$($(1)_DIR)/6_2_eco.odb
$(1)-eco_trim: $$($(1)_DIR)/6_3_eco.odb
$(1)-final: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds
$(1)-handoff: $(foreach view,.lef _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc .v .gds,$$($(1)_HANDOFF)/$(1)$(view))
endef

$(foreach level,opl_slice opl_top,$(eval $(call backend_level,$(level))))

# POWER SOURCES
# The top's bump array, written from its power grid into the sign-off configuration that feeds IR drop.
signoff/opl_top.bumps.toml: $(opl_top_DIR)/3_pdn.odb flow/bumps.tcl flow/bump_array.tcl
	env DESIGN=opl_top BUMPS_DB=$< BUMPS_TOML=$@ $(OPENROAD) -exit -no_init flow/bumps.tcl

.PHONY: opl_top-bumps
opl_top-bumps: signoff/opl_top.bumps.toml

# ROUTE REPAIR TRIAL
# The route repair stage on a bad input: the routed slice with markers made on purpose by
# tests/eco_fix_damage.tcl (pairs of abutting cells of one master swap places, so that each one's pins
# lie under the other's wires), which the router's checker lists. The trial fails unless the damaged
# database has markers and the stage leaves none. Outside CI: it needs the routed slice.
FIX_TRIAL_DIR := $(FLOW_BUILD)/eco_fix_trial/opl_slice
FIX_TRIAL_PAIRS ?= 4
FIX_TRIAL_THREADS ?= 4
.PHONY: eco_fix-trial
eco_fix-trial: $(opl_slice_DIR)/6_route.odb
	@rm -rf $(FIX_TRIAL_DIR) && mkdir -p $(FIX_TRIAL_DIR)/logs $(FIX_TRIAL_DIR)/reports
	env DESIGN=opl_slice BUILD_DIR=$(FIX_TRIAL_DIR) NUM_THREADS=$(FIX_TRIAL_THREADS) TRIAL_PAIRS=$(FIX_TRIAL_PAIRS) \
	  TRIAL_INPUT=$< TRIAL_OUTPUT=$(FIX_TRIAL_DIR)/damaged.odb TRIAL_DRC=$(FIX_TRIAL_DIR)/reports/damaged_drc.rpt \
	  $(OPENROAD) -exit -no_init tests/eco_fix_damage.tcl > $(FIX_TRIAL_DIR)/logs/damage.log 2>&1 \
	  || { tail -20 $(FIX_TRIAL_DIR)/logs/damage.log; exit 1; }
	@grep '^DAMAGE: [0-9]* markers' $(FIX_TRIAL_DIR)/logs/damage.log
	@grep -q '^DAMAGE: [1-9][0-9]* markers' $(FIX_TRIAL_DIR)/logs/damage.log || { echo "the damage made no marker"; exit 1; }
	env DESIGN=opl_slice BUILD_DIR=$(FIX_TRIAL_DIR) NUM_THREADS=$(FIX_TRIAL_THREADS) $(opl_slice_ROUTE) ROUTE_PASSES=10 FIX_STAGE=6_1_fix \
	  FIX_LOG=$(FIX_TRIAL_DIR)/logs/eco_fix.log FIX_INPUT=$(FIX_TRIAL_DIR)/damaged.odb \
	  FIX_DRC=$(FIX_TRIAL_DIR)/reports/damaged_drc.rpt FIX_OUTPUT=$(FIX_TRIAL_DIR)/6_1_fix.odb \
	  $(OPENROAD) -exit -no_init flow/eco_fix.tcl > $(FIX_TRIAL_DIR)/logs/eco_fix.log 2>&1 \
	  || { tail -20 $(FIX_TRIAL_DIR)/logs/eco_fix.log; exit 1; }
	@grep '^ROUTE REPAIR' $(FIX_TRIAL_DIR)/logs/eco_fix.log
	@grep -q '^ROUTE REPAIR: [0-9]* markers in, 0 left' $(FIX_TRIAL_DIR)/logs/eco_fix.log || { echo "the route repair left markers"; exit 1; }

# The ECO stage's marker count against its bad inputs (tests/eco_markers_bad.tcl, in tclsh): a missing
# report while the router counts markers, and a report that lists another number, must stop it.
.PHONY: eco_markers-test
eco_markers-test:
	tclsh tests/eco_markers_bad.tcl
