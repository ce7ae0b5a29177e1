# Implementation flow, included by the top-level Makefile. Targets are LEVEL-STAGE, for example
# opl_slice-place. Each stage writes one checkpoint under build/LEVEL and runs again only when the
# content of its inputs changes: scripts, constraints, the previous checkpoint and its settings.

NUM_THREADS ?= 8
# A stage that fails leaves no checkpoint behind, so the next make runs it again.
.DELETE_ON_ERROR:
FLOW_BUILD ?= build
flow_rtl = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
PYTHON_EXE ?= python3
export TMPDIR = /tmp

# SETTINGS BY LEVEL AND STAGE
# Longest scan chain that the scan stage builds. The specification's 700 is held by the floorplan check
# whatever this says; a longer chain lets the flow go on while the flop count is over.
SCAN_MAX_CHAIN ?= 700

# RTL files come from each level's design description.
opl_slice_RTL := $(call flow_rtl,designs/opl_slice.json)
opl_top_RTL := $(call flow_rtl,design.json)
opl_slice_SYNTH := SYNTH_PERIOD_PS=889 SYNTH_VT="LVT RVT" SYNTH_GATE_MIN_FLOPS=8
opl_slice_FLOORPLAN := FLOOR_UTILIZATION=54 TOP_SPINE_WIDTH=96 TOP_CHANNEL_HEIGHT=12 SRAM_CHANNEL=8 MACRO_HALO=1.08
opl_slice_PDN :=
opl_slice_SCAN := SCAN_PLAN="core_clk 0 12" SCAN_MAX_CHAIN=$(SCAN_MAX_CHAIN) PLACE_DENSITY=0.65
opl_slice_PLACE := PLACE_DENSITY=0.65 PLACE_TIMING_DRIVEN=1 PLACE_MAX_DISPLACEMENT="500 100" MAX_ROUTING_LAYER=M6 ROUTING_ADJUSTMENT=0.25 SLVT_TARGET_PCT=26
opl_slice_PINS := flow/opl_slice.pins
opl_slice_VIEWS :=

opl_top_SYNTH := SYNTH_PERIOD_PS=889 SYNTH_VT="LVT RVT" SYNTH_GATE_MIN_FLOPS=8 \
  SYNTH_KEEP_APART="u_solver.g_lane*.u_lane.s1_gain u_solver.g_lane*.u_lane.s1_force u_solver.u_control.bank_request \
  u_solver.u_control.bank_write u_solver.u_control.bank_address" \
  SYNTH_GATE_EXCLUDE="*.u_ingress.* *.u_egress.* egr*_t*"
opl_top_FLOORPLAN := TOP_SPINE_DENSITY=56 TOP_CHANNEL_HEIGHT=12 TOP_CHANNEL_DENSITY=10 SPINE_SIDE_GAP=10 SPINE_BAND_MARGIN=10 MACRO_HALO=1.08 TOP_DENSITY_MAX=65
opl_top_PDN :=
opl_top_SCAN := SCAN_PLAN="core_clk 48 22 apb_clk 70 2" SCAN_MAX_CHAIN=$(SCAN_MAX_CHAIN) PLACE_DENSITY=0.7
opl_top_PLACE := PLACE_DENSITY=0.66 PLACE_TIMING_DRIVEN=0 CTS_CLUSTER_DIAMETER=24 PLACE_LEGAL_REPAIR=1 PLACE_MAX_DISPLACEMENT="4000 800" MAX_ROUTING_LAYER=M7 \
  ROUTING_ADJUSTMENT="M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15" SLVT_TARGET_PCT=26
opl_top_PINS :=
opl_top_VIEWS := $(FLOW_BUILD)/opl_slice/views/opl_slice.lef $(FLOW_BUILD)/opl_slice/views/opl_slice_slow.lib \
  $(FLOW_BUILD)/opl_slice/views/opl_slice_fast.lib $(FLOW_BUILD)/opl_slice/views/opl_slice_typ.lib

# Constraints that the place stage reads and checks.
opl_slice_SDC ?= constraints/opl_slice.sdc
opl_top_SDC ?= constraints/opl_top.sdc

# Source of the slice views that the top is built on: the routed slice with its extracted parasitics. The
# kit has one set of extraction rules, so one SPEF serves every corner. SLICE_VIEW_STAGE=4_place gives
# early views of the placed slice, with estimated wires and an ideal clock.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_TREE := $(if $(filter 4_place,$(SLICE_VIEW_STAGE)),0,1)
SLICE_VIEW_SPEF := $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),VIEW_SPEF=$(FLOW_BUILD)/opl_slice/6_final_slow.spef)

# CONTENT STAMPS
# A stamp holds the hash of a stage's input files and settings. The top's stages from the floorplan on
# read the slice's views, so each of their stamps hashes them: with only the floorplan's doing so, a
# floorplan that came out the same on new views let the top's placement stand on the old ones. It is rewritten only when that hash
# changes, so its time stamp moves with the content and not with the files' dates. The new hash goes to
# a file named by the shell's process number: two makes that check one stamp together each write their
# own, where a shared name had one make's mv find the other's file gone (runs/slice-J.rst, "Stage race").
define content_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# One stage: its log and elapsed time go under build/LEVEL/logs.
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	env DESIGN=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) NUM_THREADS=$(NUM_THREADS) $(3) $(4) \
	  > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/$(1)/logs/times.txt; \
	tail -n +1 $(FLOW_BUILD)/$(1)/logs/times.txt | tail -1
endef

.PHONY: flow-force
flow-force:

define flow_level
$(1)_DIR := $(FLOW_BUILD)/$(1)

$$($(1)_DIR)/stamps/synth: flow-force
	$$(call content_stamp,flow/synth.tcl $$($(1)_RTL),$$($(1)_SYNTH))
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	$$(call run_stage,$(1),synth,RTL_FILES="$$($(1)_RTL)" $$($(1)_SYNTH),$(YOSYS) -c flow/synth.tcl)

$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v $$($(1)_VIEWS) flow-force
	$$(call content_stamp,flow/common.tcl flow/floorplan.tcl $$($(1)_PINS) $$($(1)_VIEWS) $$($(1)_DIR)/1_synth.v,$$($(1)_FLOORPLAN))
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(call run_stage,$(1),floorplan,$$($(1)_FLOORPLAN),$(OPENROAD) -exit -no_init flow/floorplan.tcl)

$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/2_floorplan.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/pdn.tcl $$(if $$(filter opl_top,$(1)),flow/bump_array.tcl) $$($(1)_VIEWS) $$($(1)_DIR)/2_floorplan.odb,$$($(1)_PDN))
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn
	$$(call run_stage,$(1),pdn,$$($(1)_PDN),$(OPENROAD) -exit -no_init flow/pdn.tcl)

$$($(1)_DIR)/stamps/scan: $$($(1)_DIR)/3_pdn.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/scan.tcl $$($(1)_VIEWS) $$($(1)_DIR)/3_pdn.odb,$$($(1)_SCAN))
$$($(1)_DIR)/3_1_scan.odb: $$($(1)_DIR)/stamps/scan
	$$(call run_stage,$(1),scan,$$($(1)_SCAN),$(OPENROAD) -exit -no_init flow/scan.tcl)

$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/3_1_scan.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/checks.tcl flow/place.tcl $$($(1)_SDC) $$($(1)_VIEWS) $$($(1)_DIR)/3_1_scan.odb,$$($(1)_PLACE))
$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/stamps/place
	$$(call run_stage,$(1),place,SDC_FILE=$$($(1)_SDC) $$($(1)_PLACE),$(OPENROAD) -exit -no_init flow/place.tcl)

$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/4_place.odb flow-force
	$$(call content_stamp,flow/common.tcl flow/cts.tcl flow/hold_cells.tcl constraints/$(1).sdc $$($(1)_VIEWS) $$($(1)_DIR)/4_place.odb,$$($(1)_PLACE))
$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/stamps/cts
	$$(call run_stage,$(1),cts,$$($(1)_PLACE),$(OPENROAD) -exit -no_init flow/cts.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-cts $(1)-check $(1)-image
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn: $$($(1)_DIR)/3_pdn.odb
$(1)-scan: $$($(1)_DIR)/3_1_scan.odb
$(1)-place: $$($(1)_DIR)/4_place.odb
$(1)-cts: $$($(1)_DIR)/5_cts.odb

# Cells by module, from a synthesis that keeps the hierarchy and writes no netlist.
.PHONY: $(1)-size
$(1)-size:
	$$(call run_stage,$(1),size,SYNTH_BY_MODULE=1 RTL_FILES="$$($(1)_RTL)" $$($(1)_SYNTH),$(YOSYS) -c flow/synth.tcl)

# Floorplan and scan targets, held against the placed design.
$(1)-check: $$($(1)_DIR)/4_place.odb
	env DESIGN=$(1) CHECK_DB=$$($(1)_DIR)/4_place.odb $$($(1)_FLOORPLAN) $$($(1)_SCAN) $$($(1)_PLACE) \
	  $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# Picture of the placed design, drawn by KLayout from the checkpoint's DEF.
$(1)-image: $$($(1)_DIR)/4_place.odb
	env IMAGE_DB=$$($(1)_DIR)/4_place.odb IMAGE_DEF=$$($(1)_DIR)/4_place.def $(OPENROAD) -exit -no_init flow/image.tcl
	$(PYTHON_EXE) flow/image.py $$($(1)_DIR)/4_place.def $$($(1)_DIR)/$(1)_place.png $$(filter %.lef,$$($(1)_VIEWS))
endef

$(foreach level,opl_slice opl_top,$(eval $(call flow_level,$(level))))

# SLICE VIEWS
# An abstract and a timing view of the hardened slice for the top, one openroad session a corner, so
# that neither corner's view takes the other's delays.
$(FLOW_BUILD)/opl_slice/views/opl_slice.lef: $(FLOW_BUILD)/opl_slice/$(SLICE_VIEW_STAGE).odb flow/views.tcl constraints/opl_slice.sdc
	$(call run_stage,opl_slice,views_lef,VIEW_DB=$< VIEW_CORNER=slow VIEW_KIND=lef,$(OPENROAD) -exit -no_init flow/views.tcl)
$(FLOW_BUILD)/opl_slice/views/opl_slice_%.lib: $(FLOW_BUILD)/opl_slice/$(SLICE_VIEW_STAGE).odb flow/views.tcl constraints/opl_slice.sdc
	$(call run_stage,opl_slice,views_$*,VIEW_DB=$< VIEW_CORNER=$* VIEW_KIND=lib VIEW_CLOCK_TREE=$(SLICE_VIEW_TREE) $(SLICE_VIEW_SPEF),$(OPENROAD) -exit -no_init flow/views.tcl)

.PHONY: opl_slice-views
opl_slice-views: $(opl_top_VIEWS)

# CHECK OF THE CHECK
# The floorplan check must fail on its bad case: this target passes only when it does.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@if env DESIGN=opl_slice CHECK_DB=tests/cases/floorplan_bad/opl_slice.def $(opl_slice_FLOORPLAN) $(opl_slice_SCAN) \
	    $(opl_slice_PLACE) $(OPENROAD) -exit -no_init flow/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed the bad floorplan, as it must"; \
	fi
