# tapiolite flow

SHELL := /bin/bash
BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)
OPENROAD := openroad -no_init -no_splash -exit
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES

SETTINGS := flow/config.tcl flow/setup.tcl
SDC := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl

.PHONY: synth floorplan pdn global-place place clock clock-balance route-global route eco trim vt fix final check-flow check-floorplan check-floorplan-cases ci-flow early clean-flow FORCE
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

# Clock trees, the SRAMs' early branch and repair after the tree
clock: $(BUILD)/clock.odb
$(BUILD)/clock.inputs: $(BUILD)/place.odb $(SETTINGS) $(SDC) flow/clock.tcl flow/clock_balance.tcl flow/scan_order.tcl FORCE
	$(stamp)
$(BUILD)/clock.odb: $(BUILD)/clock.inputs
	$(OPENROAD) -log $(BUILD)/clock.log flow/clock.tcl > /dev/null
	@cat $(BUILD)/reports/clock.metrics

# Gated groups balanced again on the first global routes
clock-balance: $(BUILD)/clock_balanced.odb
$(BUILD)/clock_balance.inputs: $(BUILD)/clock.odb $(SETTINGS) $(SDC) flow/route_balance.tcl flow/clock_balance.tcl FORCE
	$(stamp)
$(BUILD)/clock_balanced.odb: $(BUILD)/clock_balance.inputs
	$(OPENROAD) -log $(BUILD)/clock_balance.log flow/route_balance.tcl > $(BUILD)/clock_balance.out
	@cat $(BUILD)/reports/clock_balance.metrics

# Global routing and repair
route-global: $(BUILD)/route_global.odb
$(BUILD)/route_global.inputs: $(BUILD)/clock_balanced.odb $(SETTINGS) $(SDC) flow/route_global.tcl FORCE
	$(stamp)
$(BUILD)/route_global.odb: $(BUILD)/route_global.inputs
	$(OPENROAD) -log $(BUILD)/route_global.log flow/route_global.tcl > /dev/null
	@cat $(BUILD)/reports/route_global.metrics

# Detailed routing and filler
route: $(BUILD)/route.odb
$(BUILD)/route.inputs: $(BUILD)/route_global.odb $(SETTINGS) $(SDC) flow/route_detail.tcl FORCE
	$(stamp)
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(OPENROAD) -log $(BUILD)/route.log flow/route_detail.tcl > /dev/null

# ECO round on the routed database
eco: $(BUILD)/eco.odb
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(SETTINGS) $(SDC) flow/eco.tcl flow/route_eco.tcl flow/check_wiring.tcl flow/extract.tcl FORCE
	$(stamp)
# The detailed router ends its process on some errors (DRT-1231), so it runs
# in a session of its own. If routing the touched nets fails, the design is
# routed again in full (ECO_ROUTE=full), and route_eco.log says so.
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	STAGE=route $(OPENROAD) -log $(BUILD)/extract_route.log flow/extract.tcl > /dev/null
	$(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null
	@if ! $(OPENROAD) -log $(BUILD)/route_eco.log flow/route_eco.tcl > /dev/null; then \
	  echo "ECO: routing the touched nets failed:"; grep -m 3 "ERROR" $(BUILD)/route_eco.log; \
	  mv $(BUILD)/route_eco.log $(BUILD)/route_eco_touched.log; \
	  ECO_ROUTE=full $(OPENROAD) -log $(BUILD)/route_eco.log flow/route_eco.tcl > /dev/null; \
	fi
	DB=$(BUILD)/eco.odb $(OPENROAD) -log $(BUILD)/check_wiring.log flow/check_wiring.tcl > /dev/null || \
	  { grep "^FAIL" $(BUILD)/check_wiring.log; exit 1; }
	STAGE=eco $(OPENROAD) -log $(BUILD)/extract_eco.log flow/extract.tcl > /dev/null

# Second ECO round on the ECO's routed database: port registers' clock
# moves and repair on its extracted parasitics; routes the nets it touches
trim: $(BUILD)/trim.odb
$(BUILD)/trim.inputs: $(BUILD)/eco.odb $(SETTINGS) $(SDC) flow/eco_trim.tcl flow/route_trim.tcl flow/check_wiring.tcl flow/extract.tcl FORCE
	$(stamp)
$(BUILD)/trim.odb: $(BUILD)/trim.inputs
	$(OPENROAD) -log $(BUILD)/trim.log flow/eco_trim.tcl > /dev/null || { grep "FAIL" $(BUILD)/trim.log; exit 1; }
	@grep "^TRIM" $(BUILD)/trim.log
	@if ! $(OPENROAD) -log $(BUILD)/route_trim.log flow/route_trim.tcl > /dev/null; then \
	  echo "TRIM: routing the touched nets failed:"; grep -m 3 "ERROR" $(BUILD)/route_trim.log; \
	  mv $(BUILD)/route_trim.log $(BUILD)/route_trim_touched.log; \
	  ECO_ROUTE=full $(OPENROAD) -log $(BUILD)/route_trim.log flow/route_trim.tcl > /dev/null; \
	fi
	DB=$(BUILD)/trim.odb $(OPENROAD) -log $(BUILD)/check_wiring_trim.log flow/check_wiring.tcl > /dev/null || \
	  { grep "^FAIL" $(BUILD)/check_wiring_trim.log; exit 1; }
	STAGE=trim $(OPENROAD) -log $(BUILD)/extract_trim.log flow/extract.tcl > /dev/null

# Threshold-flavour swaps on the trim round's routed database for setup:
# same cell sizes and pins, so no cell moves and no wire changes
vt: $(BUILD)/vt.odb
$(BUILD)/vt.inputs: $(BUILD)/trim.odb $(SETTINGS) $(SDC) flow/eco_vt.tcl flow/clock_ports.tcl FORCE
	$(stamp)
$(BUILD)/vt.odb: $(BUILD)/vt.inputs
	$(OPENROAD) -log $(BUILD)/vt.log flow/eco_vt.tcl > /dev/null
	@grep "^VT" $(BUILD)/vt.log

# Last ECO round on the flavour stage's database: the misses that are left,
# each mended where it arises; routes the nets it touches
fix: $(BUILD)/fix.odb
$(BUILD)/fix.inputs: $(BUILD)/vt.odb $(SETTINGS) $(SDC) flow/eco_fix.tcl flow/route_fix.tcl flow/clock_ports.tcl flow/local_guides.tcl flow/check_wiring.tcl FORCE
	$(stamp)
$(BUILD)/fix.odb: $(BUILD)/fix.inputs
	$(OPENROAD) -log $(BUILD)/fix.log flow/eco_fix.tcl > /dev/null || { grep "FAIL" $(BUILD)/fix.log; exit 1; }
	@grep "^FIX" $(BUILD)/fix.log
	@if ! $(OPENROAD) -log $(BUILD)/route_fix.log flow/route_fix.tcl > /dev/null; then \
	  echo "FIX: routing the touched nets failed:"; grep -m 3 "ERROR" $(BUILD)/route_fix.log; \
	  mv $(BUILD)/route_fix.log $(BUILD)/route_fix_touched.log; \
	  ECO_ROUTE=full $(OPENROAD) -log $(BUILD)/route_fix.log flow/route_fix.tcl > /dev/null; \
	fi
	DB=$(BUILD)/fix.odb $(OPENROAD) -log $(BUILD)/check_wiring_fix.log flow/check_wiring.tcl > /dev/null || \
	  { grep "^FAIL" $(BUILD)/check_wiring_fix.log; exit 1; }

# Final database, netlist, parasitics, GDS and picture
KIT := $(FLOW_HOME)/platforms/asap7
final: $(BUILD)/final.gds
$(BUILD)/final.inputs: $(BUILD)/fix.odb $(SETTINGS) $(SDC) flow/final.tcl flow/image.py FORCE
	$(stamp)
$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(OPENROAD) -log $(BUILD)/final.log flow/final.tcl > /dev/null
	@cat $(BUILD)/reports/final.metrics
# The .lyt names every LEF (kit, standard cells of the three flavours and the
# macros) relative to the DEF's folder: without the cell LEFs, KLayout places
# flipped cells off their sites.
LYT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram_256x64.lef
$(BUILD)/final.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(LYT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tapiolite -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1
	klayout -b -r flow/route_image.py -rd def_file=$(BUILD)/final.def -rd png=$(BUILD)/final.png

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
	$(MAKE) check-x check-x-case check-latency check-latency-case check-slvt-case
	$(MAKE) check-shift-reset check-shift-reset-case
	$(MAKE) early-ci

# Full sign-off from a clean checkout: the flow to GDS, every check of the
# sign-off command in both modes, and beside it the project's own checks. Each part
# runs to its end; the target fails if any of them failed. The run's figures
# are compared with runs/signoff.csv; SIGNOFF_RECORD=--record writes them
# there instead.
OWN_CHECKS := check-floorplan check-clock-gating check-slvt check-x check-latency check-shift-reset check-scan check-power
.PHONY: signoff own-checks
signoff: $(BUILD)/final.gds views
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) -k own-checks CHECK_DB=$(BUILD)/final.odb > build/signoff/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/full 2>&1 | tee build/signoff/full.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	wait $$own || status=1; \
	cat build/signoff/own_checks.log; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Own checks of the targets that sign-off does not measure
.PHONY: check-x check-x-case check-slvt check-slvt-case check-latency check-latency-case
.PHONY: check-scan check-scan-case check-power check-power-case power-report power-simulation power-table

# No control output unknown after both resets, in a four-state simulation
X_RTL ?= $(RTL_FILES)
X_DIR ?= $(BUILD)/x_check
check-x:
	@mkdir -p $(X_DIR)
	iverilog -g2012 -s x_check_tb -o $(X_DIR)/x_check.vvp tb/x_check_tb.sv $(X_RTL) sim/*.sv sim/cells/*.sv
	vvp -n $(X_DIR)/x_check.vvp > $(X_DIR)/x_check.log 2>&1; tail -4 $(X_DIR)/x_check.log
	@grep -q "^X CHECK PASS" $(X_DIR)/x_check.log

check-x-case:
	@rm -rf $(BUILD)/x_check_case
	@$(MAKE) -s check-x X_DIR=$(BUILD)/x_check_case \
	  X_RTL="$(filter-out rtl/reset_sync.sv,$(RTL_FILES)) tests/cases/x_reset_sync_lost.sv" > /dev/null 2>&1 || true
	@if grep -q "^X CHECK FAIL" $(BUILD)/x_check_case/x_check.log; then \
	  echo "tests/cases/x_reset_sync_lost.sv: caught"; grep -m 3 "^ERROR" $(BUILD)/x_check_case/x_check.log; \
	else \
	  echo "tests/cases/x_reset_sync_lost.sv: not caught"; exit 1; \
	fi

# Proof behind the shift-mode hold exception on the reset synchronizers
.PHONY: check-shift-reset check-shift-reset-case
check-shift-reset:
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/shift_reset.log -c scripts/prove_shift_reset.tcl > /dev/null
	@grep "SHIFT RESET PROOF PASS" $(BUILD)/shift_reset.log

check-shift-reset-case:
	@mkdir -p $(BUILD)
	@if RESET_SYNC_RTL=tests/cases/reset_sync_port_unbypassed.sv yosys -q -l $(BUILD)/shift_reset_case.log \
	  -c scripts/prove_shift_reset.tcl > /dev/null 2>&1; then \
	  echo "tests/cases/reset_sync_port_unbypassed.sv: not caught"; exit 1; \
	else \
	  echo "tests/cases/reset_sync_port_unbypassed.sv: caught"; grep -m 1 "ERROR" $(BUILD)/shift_reset_case.log; \
	fi

# SLVT share of the logic cells of the final database
SLVT_DB ?= $(BUILD)/final.odb
check-slvt:
	DB=$(SLVT_DB) $(OPENROAD) scripts/check_slvt.tcl

check-slvt-case:
	@mkdir -p $(BUILD)
	@if NETLIST=tests/cases/slvt_heavy.v TOP=slvt_heavy $(OPENROAD) scripts/check_slvt.tcl > $(BUILD)/slvt_case.log 2>&1; then \
	  echo "tests/cases/slvt_heavy.v: not caught"; exit 1; \
	else \
	  echo "tests/cases/slvt_heavy.v: caught"; grep "^FAIL" $(BUILD)/slvt_case.log; \
	fi

# Window read to pixel port, on the testbench's full-rate, stall and handoff
# runs, and on the full-rate workload with a two-edge pix_ready dip every 16
# cycles, which gives the slowest pairs
LATENCY_RTL ?= $(RTL_FILES)
LATENCY_DIR ?= $(BUILD)/latency
LATENCY_RUNS ?= test=workload test=workload,pix_dip=16 test=stress,seed=1 test=stress,seed=2 test=handoff
check-latency:
	@mkdir -p $(LATENCY_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module latency_tb \
	  --Mdir $(LATENCY_DIR)/obj -o latency_tb model/tapiolite_model_pkg.sv tb/tapiolite_tb.sv tb/latency_tb.sv \
	  $(LATENCY_RTL) sim/*.sv sim/cells/*.sv > $(LATENCY_DIR)/build.log 2>&1
	@for run in $(LATENCY_RUNS); do \
	  log=$(LATENCY_DIR)/$${run//[=,]/_}.log; \
	  $(LATENCY_DIR)/obj/latency_tb +$${run//,/ +} +period_ns=0.889 > $$log 2>&1; \
	  echo "$$run"; grep "^LATENCY\|^BENCH" $$log; \
	  grep -q "^LATENCY PASS" $$log && grep -q "^BENCH PASS" $$log || exit 1; \
	done

check-latency-case:
	@rm -rf $(BUILD)/latency_case
	@$(MAKE) -s check-latency LATENCY_DIR=$(BUILD)/latency_case \
	  LATENCY_RTL="$(filter-out rtl/compositor.sv,$(RTL_FILES)) tests/cases/latency_compositor_late.sv" > /dev/null 2>&1 || true
	@if grep -q "^LATENCY FAIL" $(BUILD)/latency_case/test_workload.log; then \
	  echo "tests/cases/latency_compositor_late.sv: caught"; grep "^LATENCY worst\|^LATENCY FAIL" $(BUILD)/latency_case/test_workload.log; \
	else \
	  echo "tests/cases/latency_compositor_late.sv: not caught"; exit 1; \
	fi
	@rm -rf $(BUILD)/latency_dip_case
	@$(MAKE) -s check-latency LATENCY_DIR=$(BUILD)/latency_dip_case \
	  LATENCY_RUNS="test=workload,pix_dip=16,latency_limit=8" > /dev/null 2>&1 || true
	@if grep -q "^LATENCY FAIL" $(BUILD)/latency_dip_case/test_workload_pix_dip_16_latency_limit_8.log; then \
	  echo "pix_ready dip judged against 8 cycles: caught"; grep "^LATENCY worst\|^LATENCY FAIL" $(BUILD)/latency_dip_case/test_workload_pix_dip_16_latency_limit_8.log; \
	else \
	  echo "pix_ready dip judged against 8 cycles: not caught"; exit 1; \
	fi

# Cell models for netlist simulation, and the logic netlist of the routed database
CELL_MODELS := $(BUILD)/cells/asap7_cells.v
$(CELL_MODELS): scripts/cell_models.tcl flow/config.tcl
	@mkdir -p $(dir $@)
	OUT=$@ yosys -q -c scripts/cell_models.tcl

$(BUILD)/final.v: $(BUILD)/final.odb scripts/final_netlist.tcl
	DB=$< OUT=$@ $(OPENROAD) scripts/final_netlist.tcl

# Scan shift through every chain of the final netlist, on each chain's own clock
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_DIR ?= $(BUILD)/scan
check-scan: $(CELL_MODELS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_DIR)/chains.txt $(OPENROAD) scripts/scan_chains.tcl
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
	  --top-module scan_shift_tb --Mdir $(SCAN_DIR)/obj -o scan_shift_tb tb/scan_shift_tb.sv $(SCAN_NETLIST) \
	  $(CELL_MODELS) sim/cells/*.sv sim/*.sv > $(SCAN_DIR)/build.log 2>&1
	$(SCAN_DIR)/obj/scan_shift_tb +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/shift.log 2>&1; \
	  grep "^ERROR\|checked\|^SCAN" $(SCAN_DIR)/shift.log
	@grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log

check-scan-case: $(SCAN_NETLIST)
	@rm -rf $(BUILD)/scan_case
	@mkdir -p $(BUILD)/scan_case
	NETLIST=$(SCAN_NETLIST) OUT=$(BUILD)/scan_case/enable_cut.v $(OPENROAD) tests/cases/scan_enable_cut.tcl > $(BUILD)/scan_case/edit.log
	@$(MAKE) -s check-scan SCAN_NETLIST=$(BUILD)/scan_case/enable_cut.v SCAN_DIR=$(BUILD)/scan_case > /dev/null 2>&1 || true
	@if grep -q "^SCAN FAIL" $(BUILD)/scan_case/shift.log; then \
	  echo "tests/cases/scan_enable_cut.tcl: caught"; grep "^ERROR\|^SCAN" $(BUILD)/scan_case/shift.log; \
	else \
	  echo "tests/cases/scan_enable_cut.tcl: not caught"; exit 1; \
	fi

# Power of the full-load, decomposition and idle runs on the final netlist with
# its parasitics, and the standard cells' ratios at TT. POWER_SPEF=none runs it
# on a netlist without them, for development, and then always fails.
POWER_NETLIST ?= $(BUILD)/final.v
POWER_SPEF ?= $(BUILD)/final.spef
POWER_DIR ?= $(BUILD)/power
POWER_RUNS := workload decomp idle
check-power: power-simulation
	$(MAKE) -s power-report POWER_DIR=$(POWER_DIR)

power-simulation: $(CELL_MODELS) $(POWER_NETLIST)
	@mkdir -p $(POWER_DIR)
	@test "$(POWER_SPEF)" = none || test -f $(POWER_SPEF) || { echo "FAIL no parasitics $(POWER_SPEF)"; exit 1; }
	verilator --binary --timing --trace --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
	  --top-module power_tb --Mdir $(POWER_DIR)/obj -o power_tb model/tapiolite_model_pkg.sv tb/tapiolite_tb.sv \
	  tb/power_tb.sv $(POWER_NETLIST) $(CELL_MODELS) sim/cells/*.sv sim/*.sv > $(POWER_DIR)/build.log 2>&1
	for run in $(POWER_RUNS); do \
	  $(POWER_DIR)/obj/power_tb +test=$$run +period_ns=0.889 +vcd=$(POWER_DIR)/$$run.vcd > $(POWER_DIR)/$$run.log 2>&1; \
	done

power-report:
	NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) VCD_DIR=$(POWER_DIR) REPORT=$(POWER_DIR)/power.txt \
	  $(OPENROAD) -log $(POWER_DIR)/power.log scripts/power.tcl

# Power table: the three runs at TT and the full-load run at SS and FF, standard
# cells and SRAMs apart, one corner a session, into $(POWER_TABLE). The runs
# are simulated only if one of their VCDs is missing. POWER_RUN names the
# run of the database in every row, for example POWER_RUN=flow-11.
POWER_TABLE ?= $(POWER_DIR)/power_table.txt
POWER_CORNERS := TT:workload,decomp,idle SS:workload FF:workload
POWER_VCDS := $(addprefix $(POWER_DIR)/,$(addsuffix .vcd,$(POWER_RUNS)))
power-table: $(if $(filter-out $(wildcard $(POWER_VCDS)),$(POWER_VCDS)),power-simulation)
	@test -n "$(POWER_RUN)" || { echo "FAIL name the run of the database: make power-table POWER_RUN=flow-N"; exit 1; }
	@test -f $(POWER_SPEF) || { echo "FAIL no parasitics $(POWER_SPEF)"; exit 1; }
	@status=0; \
	for item in $(POWER_CORNERS); do \
	  corner=$${item%%:*}; runs=$${item#*:}; \
	  echo "power at $$corner: $${runs//,/ }"; \
	  rm -f $(POWER_DIR)/power_$$corner.rows; \
	  CORNER=$$corner RUNS="$${runs//,/ }" RUN_NAME=$(POWER_RUN) ROWS=$(POWER_DIR)/power_$$corner.rows \
	    NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) VCD_DIR=$(POWER_DIR) REPORT=$(POWER_DIR)/power_$$corner.txt \
	    $(OPENROAD) -log $(POWER_DIR)/power_$$corner.log scripts/power.tcl > /dev/null || status=1; \
	  grep "^FAIL\|^PASS" $(POWER_DIR)/power_$$corner.log; \
	done; \
	{ echo "# Power by workload and corner, in mW; written by make power-table (scripts/power.tcl)."; \
	  echo "# SRAMs: their typical-only Liberty at every corner, so the SRAM and total columns are estimates."; \
	  printf "%-10s %-6s %10s %10s %10s  %-8s %s\n" workload corner cells SRAMs total run netlist; \
	  for item in $(POWER_CORNERS); do cat $(POWER_DIR)/power_$${item%%:*}.rows 2>/dev/null; done; } > $(POWER_TABLE); \
	cat $(POWER_TABLE); \
	exit $$status

# The decomposition run replaced by the full-load run, which also warps
check-power-case:
	@rm -rf $(BUILD)/power_case
	@mkdir -p $(BUILD)/power_case
	@for run in workload idle; do \
	  ln -s $(abspath $(POWER_DIR))/$$run.vcd $(abspath $(POWER_DIR))/$$run.log $(BUILD)/power_case/; \
	done
	@ln -s $(abspath $(POWER_DIR))/workload.vcd $(BUILD)/power_case/decomp.vcd
	@ln -s $(abspath $(POWER_DIR))/workload.log $(BUILD)/power_case/decomp.log
	@$(MAKE) -s power-report POWER_DIR=$(BUILD)/power_case > $(BUILD)/power_case/report.log 2>&1 || true
	@if grep -q "^FAIL decomposition alone" $(BUILD)/power_case/report.log; then \
	  echo "decomposition run replaced by the full-load run: caught"; grep "^FAIL" $(BUILD)/power_case/report.log; \
	else \
	  echo "decomposition run replaced by the full-load run: not caught"; exit 1; \
	fi

# Hand-off views of the final block
# GDS, LEF abstract, SS and FF timing models, netlists with and without
# supply pins, parasitics and one SDC for each mode, into $(BUILD)/views.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/tapiolite,.gds .lef .v _pg.v _func.sdc _shift.sdc _ss.lib _ff.lib _ss.spef _tt.spef _ff.spef)
.PHONY: views views-update check-views-sdc-case
views: $(VIEW_FILES)

$(VIEWS)/tapiolite.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The kit has one set of extraction rules, so the SS, TT and FF corners of
# sign-off read the same parasitics.
$(VIEWS)/tapiolite_ss.spef $(VIEWS)/tapiolite_tt.spef $(VIEWS)/tapiolite_ff.spef: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.spef $@

$(VIEWS)/tapiolite.lef $(VIEWS)/tapiolite.v $(VIEWS)/tapiolite_pg.v &: $(BUILD)/final.odb flow/views.tcl flow/config.tcl
	@mkdir -p $(VIEWS)
	$(OPENROAD) -log $(VIEWS)/views.log flow/views.tcl > /dev/null
	@grep "^abstract" $(VIEWS)/views.log

# Each SDC is read back in a fresh session, which must give the source's
# slack, check_setup and no more warnings.
$(VIEWS)/tapiolite_%.sdc: $(BUILD)/final.odb constraints/%.sdc /opt/signoff/sdc.tcl flow/config.tcl \
  flow/views_sdc.tcl flow/views_sdc_check.tcl flow/views_sdc_figures.tcl
	@mkdir -p $(VIEWS)
	MODE=$* $(OPENROAD) -log $(VIEWS)/sdc_$*.log flow/views_sdc.tcl > /dev/null
	MODE=$* $(OPENROAD) -log $(VIEWS)/sdc_check_$*.log flow/views_sdc_check.tcl > /dev/null
	@grep "^PASS" $(VIEWS)/sdc_check_$*.log
	@source=$$(sed -n '/^reading constraints/,/^constraints.* read$$/p' $(VIEWS)/sdc_$*.log | grep -c WARNING); \
	  handoff=$$(sed -n '/^reading hand-off SDC/,/^hand-off SDC read$$/p' $(VIEWS)/sdc_check_$*.log | grep -c WARNING); \
	  echo "$*: $$handoff warnings reading the hand-off SDC, $$source reading constraints/$*.sdc"; \
	  test $$handoff -le $$source

# A hand-off SDC that lost an output budget must fail the read-back.
check-views-sdc-case: $(VIEWS)/tapiolite_func.sdc
	@IN=$< OUT=$(VIEWS)/case_output_dropped.sdc tclsh tests/cases/views_sdc_output_dropped.tcl
	@MODE=func SDC=$(VIEWS)/case_output_dropped.sdc $(OPENROAD) -log $(VIEWS)/sdc_case.log flow/views_sdc_check.tcl > /dev/null 2>&1 || true
	@if grep -q "^FAIL" $(VIEWS)/sdc_case.log; then \
	  echo "tests/cases/views_sdc_output_dropped.tcl: caught"; grep -A4 "^FAIL" $(VIEWS)/sdc_case.log; \
	else \
	  echo "tests/cases/views_sdc_output_dropped.tcl: not caught"; exit 1; \
	fi

# One corner's libraries in each session
$(VIEWS)/tapiolite_%.lib: $(VIEWS)/tapiolite_func.sdc $(BUILD)/final.odb flow/views_liberty.tcl flow/config.tcl
	CORNER=$$(echo $* | tr a-z A-Z) $(OPENROAD) -log $(VIEWS)/liberty_$*.log flow/views_liberty.tcl > /dev/null
	@grep "SRAMs," $(VIEWS)/liberty_$*.log

# The LEF and the timing models are kept in views/, and sign-off compares
# them with a rebuild.
views-update: $(VIEWS)/tapiolite.lef $(VIEWS)/tapiolite_ss.lib $(VIEWS)/tapiolite_ff.lib
	@mkdir -p views
	cp $^ views/
