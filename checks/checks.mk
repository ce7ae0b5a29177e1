# The project's own checks, for inclusion by the top-level Makefile.

OPENROAD ?= openroad
STA ?= sta
CHECK_CASES := tests/cases/checks
CHECK_WORK ?= build/checks
CHECK_BAD := $(CHECK_WORK)/bad
CHECK_THREADS ?= 2

.PHONY: checks checks-bad
checks:
	bash checks/run_all.sh

# CHECKS OF THE CHECKS
# Each check must fail on its bad case: a target passes only when its check fails.
define expect_fail
	@mkdir -p $(CHECK_BAD)
	@if $(2) > $(CHECK_BAD)/$(1).log 2>&1; then \
	  echo "$(1) passed its bad case, see $(CHECK_BAD)/$(1).log"; exit 1; \
	else \
	  echo "$(1) failed its bad case, as it must: $$(grep '^CHECK FAIL' $(CHECK_BAD)/$(1).log)"; \
	fi
endef

.PHONY: reset_xcheck-bad bank_read-bad vt_mix-bad clock_tree-bad scan_shift-bad idle_power-bad flat_timing-bad \
  bisection-bad scan_func-bad
checks-bad: reset_xcheck-bad bank_read-bad vt_mix-bad clock_tree-bad scan_shift-bad idle_power-bad flat_timing-bad \
  bisection-bad scan_func-bad

reset_xcheck-bad:
	@mkdir -p $(CHECK_BAD)
	patch -s -o - rtl/opl_slice_ingress.sv $(CHECK_CASES)/reset_xcheck_credit_reset.patch > $(CHECK_BAD)/opl_slice_ingress.sv
	$(call expect_fail,reset_xcheck,checks/reset_xcheck --override $(CHECK_BAD)/opl_slice_ingress.sv \
	  --work $(CHECK_BAD)/reset_xcheck)

bank_read-bad:
	$(call expect_fail,bank_read,env BANK_READ_NETLIST=$(CHECK_CASES)/bank_read_extra_stage.v BANK_READ_BANKS=2 \
	  $(OPENROAD) -exit -no_init checks/bank_read.tcl)

vt_mix-bad:
	$(call expect_fail,vt_mix,env VT_MIX_DB=$(CHECK_CASES)/vt_mix_slvt.def $(OPENROAD) -exit -no_init checks/vt_mix.tcl)

clock_tree-bad:
	$(call expect_fail,clock_tree,env CLOCK_TREE_DB=$(CHECK_CASES)/clock_tree_no_tree.def \
	  SDC_FILE=$(CHECK_CASES)/clock_tree_no_tree.sdc NUM_THREADS=1 $(OPENROAD) -exit -no_init checks/clock_tree.tcl)

scan_shift-bad:
	$(call expect_fail,scan_shift,checks/scan_shift --level scan_case --netlist $(CHECK_CASES)/scan_shift_gated.v)

idle_power-bad:
	$(call expect_fail,idle_power,checks/idle_power --db $(CHECK_CASES)/clock_tree_no_tree.def \
	  --sdc $(CHECK_CASES)/clock_tree_no_tree.sdc --scope case --threads 1 --work $(CHECK_BAD)/idle_power \
	  --load-vcd $(CHECK_CASES)/idle_power_ungated_load.vcd --idle-vcd $(CHECK_CASES)/idle_power_ungated_idle.vcd)

# The case is a small top with four slices, whose extracted ingress wire to the fourth slice is too long
# for the port budget. The check must fail on that port's setup slack and on nothing else.
flat_timing-bad:
	$(call expect_fail,flat_timing,env FLAT_TOP_NETLIST=$(CHECK_CASES)/flat_timing_case_top.v \
	  FLAT_SLICE_NETLIST=$(CHECK_CASES)/flat_timing_case_slice.v FLAT_TOP_SPEF=$(CHECK_CASES)/flat_timing_long_ingress.spef \
	  FLAT_SLICE_SPEF=$(CHECK_CASES)/flat_timing_case_slice.spef FLAT_SDC=$(CHECK_CASES)/flat_timing_case.sdc \
	  FLAT_REPORT_DIR=$(CHECK_BAD)/flat_timing FLAT_THREADS=1 $(STA) -no_init -no_splash -exit checks/flat_timing.tcl)
	@grep -q '^problem: 1 ing\* ports miss setup, the worst ing3_tvalid' $(CHECK_BAD)/flat_timing.log || \
	  { echo "flat_timing failed its bad case for another reason, see $(CHECK_BAD)/flat_timing.log"; exit 1; }
	@if grep '^problem:' $(CHECK_BAD)/flat_timing.log | grep -v -e 'ing3_tvalid' -e '^problem: setup slack'; then \
	  echo "flat_timing found more than the long ingress wire, see $(CHECK_BAD)/flat_timing.log"; exit 1; fi

# The logs hold a pass over the limit, a radio step over the limit, and no monitor lines.
bisection-bad:
	$(call expect_fail,bisection_long_pass,checks/bisection --log $(CHECK_CASES)/bisection_long_pass.log)
	$(call expect_fail,bisection_slow_step,checks/bisection --log $(CHECK_CASES)/bisection_slow_step.log)
	$(call expect_fail,bisection_no_monitor,checks/bisection --log $(CHECK_CASES)/bisection_no_monitor.log)

# The cases are a small top with four slices. The good case must pass, and each bad case changes one
# connection: a scan input that also drives a D pin, a slice scan enable taken from a data input, and a
# scan input left without a load.
scan_func_case = env SCAN_FUNC_TOP_NETLIST=$(CHECK_CASES)/scan_func_$(1).v \
  SCAN_FUNC_SLICE_NETLIST=$(CHECK_CASES)/scan_func_$(2).v SCAN_FUNC_SDC=$(CHECK_CASES)/scan_func_case.sdc \
  SCAN_FUNC_REPORT_DIR=$(CHECK_BAD)/scan_func_$(3) $(STA) -no_init -no_splash -exit checks/scan_func.tcl

define expect_reason
	@grep -q '^CHECK FAIL: $(2)' $(CHECK_BAD)/$(1).log || \
	  { echo "$(1) failed for another reason, see $(CHECK_BAD)/$(1).log"; exit 1; }
endef

scan_func-bad:
	@mkdir -p $(CHECK_BAD)
	@$(call scan_func_case,case_top,case_slice,good) > $(CHECK_BAD)/scan_func_good.log 2>&1; \
	if [ $$? -eq 0 ] && [ "$$(tail -n 1 $(CHECK_BAD)/scan_func_good.log)" = "CHECK PASS" ]; then \
	  echo "scan_func passed its good case: $$(grep '^SCAN FUNC' $(CHECK_BAD)/scan_func_good.log)"; \
	else \
	  echo "scan_func failed its good case, see $(CHECK_BAD)/scan_func_good.log"; exit 1; \
	fi
	$(call expect_fail,scan_func_data_pin,$(call scan_func_case,data_pin_top,case_slice,data_pin))
	$(call expect_reason,scan_func_data_pin,scan_in\[0\] reaches chain1_a_reg/D.* a functional data input)
	$(call expect_fail,scan_func_free_enable,$(call scan_func_case,case_top,free_enable_slice,free_enable))
	$(call expect_reason,scan_func_free_enable,scan_in\[3\] reaches u_slice0/held_reg/SI.* scan enable u_slice0/held_reg/SE is X)
	$(call expect_fail,scan_func_no_load,$(call scan_func_case,no_load_top,case_slice,no_load))
	$(call expect_reason,scan_func_no_load,scan_in ports that reach no scan data input: 1.* the first scan_in\[9\]$$)

# FLAT TIMING
# One timer session for each mode and corner, across both levels.
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

define flat_sessions
	@mkdir -p $(CHECK_WORK)/logs
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(CHECK_WORK)/logs/$(1)_$$session.log; \
	  env FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_THREADS=$(CHECK_THREADS) \
	    FLAT_REPORT_DIR=$(CHECK_WORK)/$(1)/$$session $(2) $(STA) -no_init -no_splash -exit checks/flat_timing.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -E '^(FLAT TIMING|CHECK)' $$log | sed "s/^CHECK/$$session: CHECK/" | grep . || \
	    echo "$$session: CHECK FAIL: no verdict, see $$log"; \
	done; \
	exit $$status
endef

.PHONY: flat_timing flat_timing-dry
flat_timing:
	$(call flat_sessions,flat_timing,)

# Dry run on the synthesized netlists, without parasitics and with ideal clocks. It exercises the
# script and the constraints, and its slack is no sign-off figure.
flat_timing-dry:
	$(call flat_sessions,flat_timing_dry,FLAT_DRY_RUN=1 FLAT_TOP_NETLIST=build/opl_top/1_synth.v \
	  FLAT_SLICE_NETLIST=build/opl_slice/1_synth.v)

# BISECTION STEP AND PASS LENGTH
.PHONY: bisection
bisection:
	checks/bisection --threads $(CHECK_THREADS) --work $(CHECK_WORK)/bisection

# SCAN INPUTS IN FUNCTIONAL MODE
# Every scan input must end on scan data inputs whose scan enable the functional-mode case analysis
# holds at 0.
.PHONY: scan_func
scan_func:
	env SCAN_FUNC_REPORT_DIR=$(CHECK_WORK)/scan_func $(STA) -no_init -no_splash -exit checks/scan_func.tcl
