# tapiolite flow

SHELL := /bin/bash
BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)
OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES

SETTINGS := flow/config.tcl flow/setup.tcl
SDC := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl

.PHONY: synth floorplan pdn global-place place check-flow check-floorplan check-floorplan-cases ci-flow early clean-flow FORCE
.DELETE_ON_ERROR:

# A stage reruns when the content of its inputs changes, not their dates: its
# .inputs stamp holds their hashes and is rewritten only when one differs.
define stamp
	@mkdir -p $(BUILD)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/synth.inputs: $(RTL_FILES) flow/config.tcl flow/synth.tcl FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log > /dev/null
	@cat $(BUILD)/reports/synth_cells.txt

# Floorplan
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.inputs: $(BUILD)/1_synth.v $(SETTINGS) $(SDC) flow/floorplan.tcl FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null

# Power grid
pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb $(SETTINGS) $(SDC) flow/pdn.tcl FORCE
	$(stamp)
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl > /dev/null

# Global placement
global-place: $(BUILD)/place_global.odb
$(BUILD)/place_global.inputs: $(BUILD)/pdn.odb $(SETTINGS) $(SDC) flow/global_place.tcl FORCE
	$(stamp)
$(BUILD)/place_global.odb: $(BUILD)/place_global.inputs
	$(OPENROAD) -log $(BUILD)/place_global.log flow/global_place.tcl > /dev/null
	@cat $(BUILD)/reports/place_global.metrics

# Repair, legalisation and setup repair
place: $(BUILD)/place.odb
$(BUILD)/place.inputs: $(BUILD)/place_global.odb $(SETTINGS) $(SDC) flow/place.tcl flow/image.py FORCE
	$(stamp)
$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl > /dev/null
	klayout -b -r flow/image.py -rd def_file=$(BUILD)/place.def -rd png=$(BUILD)/place.png
	@cat $(BUILD)/reports/place.metrics

# Constraints, macros and supplies of a database (default: global placement)
CHECK_STAGE ?= place_global
check-flow: $(BUILD)/$(CHECK_STAGE).odb
	STAGE=$(CHECK_STAGE) MODE=func $(OPENROAD) -log $(BUILD)/check_flow_func.log flow/check_flow.tcl > /dev/null
	STAGE=$(CHECK_STAGE) MODE=shift $(OPENROAD) -log $(BUILD)/check_flow_shift.log flow/check_flow.tcl > /dev/null

# Floorplan and scan plan of the placed design
CHECK_DB ?= $(BUILD)/place.odb
check-floorplan: $(CHECK_DB)
	DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Each case under tests/cases must make the floorplan check fail.
check-floorplan-cases: $(BUILD)/place_global.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  if DB=$(BUILD)/place_global.odb CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: not caught"; exit 1; \
	  else \
	    echo "$$case: caught"; grep "^FAIL" $(BUILD)/$$(basename $$case .tcl).log; \
	  fi; \
	done

ci-flow: global-place
	$(MAKE) check-flow CHECK_STAGE=place_global
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/place_global.odb
	$(MAKE) check-floorplan-cases

early: $(BUILD)/place.odb
	signoff run signoff/tapiolite.toml --early $(BUILD)/place.odb

clean-flow:
	rm -rf $(BUILD)

# Testbench and sign-off checks that need only the sources
SIGNOFF_CONFIG := signoff/tapiolite.toml
SIGNOFF_CORES ?= 8
.PHONY: bench mutants early-ci ci check-clock-gating check-clock-gating-case

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

early-ci: $(BUILD)/place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place_global.odb --out build/signoff/early

# Share of flops behind a clock gate, and a sparse netlist that must fail
check-clock-gating: $(BUILD)/1_synth.v
	NETLIST=$(BUILD)/1_synth.v $(OPENROAD) scripts/check_clock_gating.tcl

check-clock-gating-case:
	@mkdir -p $(BUILD)
	@if NETLIST=tests/cases/clock_gating_sparse.v TOP=clock_gating_sparse $(OPENROAD) scripts/check_clock_gating.tcl > $(BUILD)/clock_gating_case.log 2>&1; then \
	  echo "tests/cases/clock_gating_sparse.v: not caught"; exit 1; \
	else \
	  echo "tests/cases/clock_gating_sparse.v: caught"; grep "^FAIL" $(BUILD)/clock_gating_case.log; \
	fi

# Continuous integration: sources, then the flow through global placement
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) check-clock-gating check-clock-gating-case
	$(MAKE) early-ci
