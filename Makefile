# Ouistreham-OPL build and checks. `make test` is the test command; `make signoff` is the full run.

PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR = /tmp

.PHONY: all test ci tables model cases bench bench8 slice top signoff handoff clean

all: test

include flow/flow.mk
include flow/backend.mk
include checks/checks.mk

# FUNCTION
tables:
	$(PYTHON) model/gen_tables.py --check

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py --check

bench:
	bash tests/run_bench.sh

# The same testbench on an 8-lane build, from a copy of the sizing package with LANES = 8.
BENCH8_TESTS = workload slots reset_peak map_swap order stall core_reset skew caps resets full_scale reload
bench8:
	mkdir -p build/tb8
	sed -E 's/^(  parameter int LANES = )16;/\18; /' rtl/opl_pkg.sv > build/tb8/opl_pkg.sv
	grep -q '^  parameter int LANES = 8;' build/tb8/opl_pkg.sv
	env PACKAGE=build/tb8/opl_pkg.sv DEFINES=+define+OPL_TB_LANES=8 CASES=tests/cases/lanes8 BUILD=build/tb8/verilator LOGS=build/tb8/logs \
	  TESTS="$(BENCH8_TESTS)" bash tests/run_bench.sh

# CI
# Function checks of both levels, the slice through global placement, early sign-off of both
# levels and the floorplan targets.
ci:
	bash tests/ci.sh

test: ci

# LEVELS
slice: opl_slice-place
top: opl_top-place

# FULL RUN
# Both levels from the RTL to GDS with their hand-off views, whole sign-off of each level, slice first,
# then the project's own checks. Each level is built and signed off in turn, so that a level whose
# build fails leaves the other's sign-off standing; the top is built on the slice's views, so a slice
# that fails to build leaves the top unbuilt too. Every step runs, and the target fails if any of them
# failed. The build log of each level is build/LEVEL.build.log, its sign-off log build/LEVEL.signoff.log.
SIGNOFF_BUILD_opl_slice := opl_slice-final opl_slice-handoff
SIGNOFF_BUILD_opl_top := opl_top-final opl_top-handoff opl_top-bumps
signoff:
	@mkdir -p build; status=0; \
	for level in opl_slice opl_top; do \
	  if [ $$level = opl_top ] && [ "$$slice_built" = 0 ]; then \
	    echo "$$level: not built and not signed off, since the slice that it is built on failed to build"; \
	    status=1; continue; \
	  fi; \
	  targets="$(SIGNOFF_BUILD_opl_slice)"; [ $$level = opl_top ] && targets="$(SIGNOFF_BUILD_opl_top)"; \
	  if $(MAKE) $$targets > build/$$level.build.log 2>&1; then \
	    [ $$level = opl_slice ] && slice_built=1; \
	    $(SIGNOFF) run signoff/$$level.toml > build/$$level.signoff.log 2>&1; \
	    echo "$$level: $$(tail -n 1 build/$$level.signoff.log)"; \
	    tail -n 1 build/$$level.signoff.log | grep -q '^SIGNOFF \(PASS\|OPEN\)' || status=1; \
	  else \
	    [ $$level = opl_slice ] && slice_built=0; \
	    tail -n 20 build/$$level.build.log; \
	    echo "$$level: build failed and not signed off, see build/$$level.build.log"; \
	    status=1; \
	  fi; \
	done; \
	$(MAKE) checks || status=1; \
	exit $$status

handoff: opl_slice-handoff opl_top-handoff

clean:
	rm -rf build/opl_slice build/opl_top build/tb build/tb8
