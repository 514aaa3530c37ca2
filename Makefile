# Beardfish-DEC

SHELL := /bin/bash

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Physical design: cell list, synthesis, floorplan, placement, clock tree, routing
# ---------------------------------------------------------------------------

FLOW_BUILD := build/flow
CELL_LIST := $(FLOW_BUILD)/cells
STDCELL_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/beardfish_dec/$(FLOW_VARIANT)

# FLOW_RTL replaces design.json's file list, for a trial run on other sources.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	$(if $(FLOW_RTL),VERILOG_FILES="$(abspath $(wildcard $(FLOW_RTL)))")

# Stage results and the project files that feed them.
# A stage is redone when the content of its inputs changes, not their dates (scripts/flow_stamps.sh).
# Synthesis reads only the file list of design.json, so the bench's entries there redo nothing.
comma := ,
empty :=
space := $(empty) $(empty)
RTL_FILES := $(shell jq -r '.files[]' design.json)
FLOW_INPUTS = \
	1_1_yosys_canonicalize.rtlil:$(FLOW_BUILD)/rtl_files.txt,$(subst $(space),$(comma),$(RTL_FILES)),constraints/beardfish_dec.sdc,flow/synth.mk,$(CELL_LIST)/dont_use.txt \
	2_1_floorplan.odb:flow/config.mk,flow/scan_replace.tcl,flow/tracks.tcl,flow/fastroute.tcl \
	2_2_floorplan_macro.odb:flow/floorplan.tcl \
	3_3_place_gp.odb:flow/scan_stitch.tcl \
	3_6_place_spares.odb:flow/spares.tcl \
	4_1_cts.odb:flow/cts.mk,flow/sram_clock.tcl,flow/clock_trunk.tcl,flow/clock_feeders.tcl,flow/clock_trunk_post.tcl \
	5_1_grt.odb:flow/route.mk

.PHONY: cell-list
cell-list: $(CELL_LIST)/dont_use.txt

$(CELL_LIST)/dont_use.txt: scripts/cell_list.tcl $(wildcard $(STDCELL_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(STDCELL_VIEWS)/cdl/sg13g2_stdcell.cdl)
	tclsh scripts/cell_list.tcl -out $(CELL_LIST)

.PHONY: flow-inputs
flow-inputs: $(CELL_LIST)/dont_use.txt
	@jq -r '.files[]' design.json > $(FLOW_BUILD)/rtl_files.txt
	@sh scripts/flow_stamps.sh check $(FLOW_RESULTS) $(FLOW_INPUTS)

.PHONY: synth floorplan finish
synth floorplan finish: flow-inputs
	$(ORFS) $@
	@sh scripts/flow_stamps.sh commit $(FLOW_RESULTS) $(FLOW_INPUTS)

# Placement, then the spare clusters in its whitespace (flow/spares.tcl). The clock tree reads the
# result as 3_place.odb.
.PHONY: place cts spares
place: flow-inputs
	$(ORFS) place
	$(MAKE) --no-print-directory spares
	@sh scripts/flow_stamps.sh commit $(FLOW_RESULTS) $(FLOW_INPUTS)

cts: place
	$(ORFS) cts
	@sh scripts/flow_stamps.sh commit $(FLOW_RESULTS) $(FLOW_INPUTS)

SPARES_ODB = $(FLOW_RESULTS)/3_6_place_spares.odb
spares:
	@if [ -s $(SPARES_ODB) ] && [ $(SPARES_ODB) -nt $(FLOW_RESULTS)/3_5_place_dp.odb ]; then \
		echo "spares: $(SPARES_ODB) is current"; \
	else \
		rm -f $(SPARES_ODB); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=3_6_place_spares && \
		test -s $(SPARES_ODB) && \
		cp $(SPARES_ODB) $(FLOW_RESULTS)/3_place.odb; \
	fi

# Global routing writes the SDC that the flow's route target needs, so it runs as a step of its own.
.PHONY: route
route: flow-inputs
	$(ORFS) grt
	$(ORFS) route
	@sh scripts/flow_stamps.sh commit $(FLOW_RESULTS) $(FLOW_INPUTS)

# Routed-database repair of slew, fanout and hold, as a variant of its own (flow/eco.tcl) in two rounds,
# each in a session of its own: round 1 reads base's 6_final, round 2 reads round 1's extracted result and
# writes eco's 6_1_fill, from which the flow's final report and GDS steps go on.
# The final report times the slow and fast extraction corners (flow/final_report.tcl).
FINAL_VARIANT := eco
FINAL_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/beardfish_dec/$(FINAL_VARIANT)
ORFS_FINAL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	FLOW_VARIANT=$(FINAL_VARIANT)

.PHONY: eco
eco:
	rm -rf $(FINAL_RESULTS)
	mkdir -p $(FINAL_RESULTS)
	ECO_ROUND=1 ECO_INPUT=$(CURDIR)/$(FLOW_RESULTS)/6_final ECO_OUTPUT=$(CURDIR)/$(FINAL_RESULTS)/6_0_round1 ECO_SCRIPTS_DIR=$(CURDIR)/flow \
		$(ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round1
	ECO_ROUND=2 ECO_INPUT=$(CURDIR)/$(FINAL_RESULTS)/6_0_round1 ECO_OUTPUT=$(CURDIR)/$(FINAL_RESULTS)/6_1_fill ECO_SCRIPTS_DIR=$(CURDIR)/flow \
		$(ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round2
	test -s $(FINAL_RESULTS)/6_1_fill.odb
	POST_FINAL_REPORT_TCL=$(CURDIR)/flow/final_report.tcl ECO_SCRIPTS_DIR=$(CURDIR)/flow $(ORFS_FINAL) do-6_report
	$(ORFS_FINAL) do-klayout_tech do-klayout do-gds-merged
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/6_final.sdc
	cp $(FINAL_RESULTS)/6_1_merged.gds $(FINAL_RESULTS)/6_final.gds

# Hand-off views of the final database: routed database, GDS, netlist, abstract LEF, SPEF, SDC and Liberty
# at each corner (one openroad session each, at most three at once), and the hand-off report
VIEWS := build/views
VIEWS_WORK := build/views_work
RELEASE_RESULTS = $(FINAL_RESULTS)
.PHONY: views
views:
	bash scripts/views.sh write $(RELEASE_RESULTS) $(VIEWS) $(VIEWS_WORK)

# The views against sign-off: slack in plain OpenSTA, Liberty against flat timing, abstract against the database
.PHONY: check-views
check-views:
	bash scripts/views.sh check $(RELEASE_RESULTS) $(VIEWS) $(VIEWS_WORK)

# Every bad input under tests/cases/views must fail its check (after check-views)
.PHONY: test-views
test-views:
	bash scripts/views.sh test $(RELEASE_RESULTS) $(VIEWS) $(VIEWS_WORK)

# The good run must pass and every bad input under tests/cases/cell_list must stop the script.
.PHONY: test-cell-list
test-cell-list:
	@mkdir -p $(FLOW_BUILD)
	sh tests/test_cell_list.sh $(FLOW_BUILD)/test-cell-list

# Cells by unit: the flow's synthesis with the hierarchy kept, in a folder of its own, against the flat
# netlist of $(FLOW_RESULTS). Keeping the hierarchy stops optimization across unit boundaries, so the
# totals differ from the flat ones. Shown to fail on tests/cases/unit_count/extra_instance.v.
UNITS_BUILD := build/units
UNITS_NETLIST := $(UNITS_BUILD)/results/ihp-sg13g2/beardfish_dec/units/1_2_yosys.v
.PHONY: unit-count
unit-count: $(CELL_LIST)/dont_use.txt
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(UNITS_BUILD) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 NUM_CORES=1 \
		$(CURDIR)/$(UNITS_NETLIST)
	tclsh scripts/unit_count.tcl -flat $(FLOW_RESULTS)/1_2_yosys.v $(UNITS_NETLIST)

# The placed database and the flow settings against the floorplan and scan targets.
# Shown to fail on a copy of a placed database with u_ct_ram3 turned from MX to R0: the items
# "SRAM u_ct_ram3" and its keep-out failed and the check exited with 1.
.PHONY: check-floorplan
check-floorplan:
	FLOORPLAN_ODB=$(FLOW_RESULTS)/3_place.odb PROJECT_DIR=$(CURDIR) openroad -exit -no_init scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Netlist simulations and the project's own checks of the final database
# ---------------------------------------------------------------------------

NETSIM_NETLIST ?= $(RELEASE_RESULTS)/6_final.v

# Scan shift through every chain, and the four-state reset check on the RTL and the netlist
.PHONY: scan-shift-sim reset-x-sim test-netlist-sim
scan-shift-sim:
	sh scripts/scan_shift_sim.sh $(NETSIM_NETLIST) build/netsim/scan_shift
reset-x-sim:
	sh scripts/reset_x_sim.sh $(NETSIM_NETLIST) build/netsim/reset_x

# The good netlist must pass and every bad input under tests/cases/scan_shift and reset_x must fail
test-netlist-sim:
	sh tests/test_netlist_sim.sh $(NETSIM_NETLIST) build/netsim/test

# Final database: excluded cells, hold-buffer share, outline, clock gating, skew, SRAM clock lead and
# spare cells. Every spare that the list of used spares (SPARES_USED) names must be used, and every other
# spare unused. check-spares runs the spare-cell items alone, also on a placed database, whose
# constraints are then given as FINAL_SDC (3_place.sdc), with an empty list.
FINAL_ODB ?= $(RELEASE_RESULTS)/6_final.odb
SPARES_USED ?= flow/spares_used.txt
.PHONY: check-final check-spares test-final-checks
check-final:
	PROJECT_DIR=$(CURDIR) FINAL_ODB=$(FINAL_ODB) FINAL_SPARES_USED=$(SPARES_USED) openroad -exit -no_init -threads 4 scripts/check_final.tcl

check-spares:
	PROJECT_DIR=$(CURDIR) FINAL_ODB=$(FINAL_ODB) FINAL_SPARES_USED=$(SPARES_USED) FINAL_SECTIONS=spares openroad -exit -no_init -threads 4 scripts/check_final.tcl

# Every bad database and list under tests/cases/final_checks must fail its own item
test-final-checks:
	@mkdir -p build/finalcheck
	FINAL_CHECK_BASE=$(FINAL_ODB) FINAL_SPARES_USED=$(SPARES_USED) sh tests/test_final_checks.sh build/finalcheck/test

# Reset assertion through the clear arcs, which sign-off's timing leaves off, at slow and fast.
# Shown to fail on release 1.3's database, whose core copy of the link reset cleared from the pin.
RESET_ODB ?= $(RELEASE_RESULTS)/6_final
.PHONY: reset-paths
reset-paths:
	@mkdir -p build/reset_paths
	@for corner in slow fast; do \
		PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) RESET_ODB=$(abspath $(RESET_ODB)) RESET_CORNER=$$corner \
			RESET_WORK=$(CURDIR)/build/reset_paths openroad -exit -no_init -threads 4 scripts/reset_paths.tcl \
			> build/reset_paths/$$corner.log 2>&1; \
		status=$$?; \
		grep "^reset_paths:" build/reset_paths/$$corner.log | grep -v "RESET_B from"; \
		test $$status -eq 0 && grep -q "^reset_paths: $$corner passed" build/reset_paths/$$corner.log || exit 1; \
	done

# Timed simulation of the routed database across the fall of rst_link_n at the slow corner: the SDF is
# written from the database, and the pin falls at every 50 ps of one clk_core period while the output
# FIFO is full and the core side waits on a burst's last word. It takes 30 to 60 minutes with six jobs, so it runs
# outside make signoff. Shown to fail on release 1.3's database (45f9809) at 7.400 ns, where a burst
# that had not begun is dropped.
TIMED_RESULTS ?= $(RELEASE_RESULTS)
.PHONY: link-reset-timed
link-reset-timed:
	sh scripts/link_reset_timed_sim.sh --out build/netsim/link_reset_timed $(TIMED_RESULTS)

# Power by clock tree part at typical, with the activity of the last sign-off run. POWER_ODB may be any
# stage's database; without POWER_SPEF the wires are estimated from placement.
POWER_ODB ?= $(FINAL_ODB)
POWER_ACTIVITY ?= build/signoff/beardfish_dec/activity/activity.tcl
.PHONY: clock-power
clock-power:
	@mkdir -p build/power
	POWER_ODB=$(POWER_ODB) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=build/power/instances.tsv $(if $(POWER_SPEF),POWER_SPEF=$(POWER_SPEF)) \
		openroad -exit -no_init -threads 1 scripts/clock_power.tcl

# Feed points for the drop analysis, from the routed database's TopMetal1 straps
.PHONY: power-sources
power-sources:
	POWER_ODB=$(RELEASE_RESULTS)/6_final.odb POWER_SOURCES=signoff/power_sources.toml \
		openroad -exit -no_init scripts/power_sources.tcl

# ---------------------------------------------------------------------------
# Protocol models, sign-off and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/beardfish_dec.toml
CI_BUILD := build/ci

# Model-check the corner-turn release and the FIFO restart (Rumur, outside CI)
MODEL_BUILD := build/model
.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@for name in ctrn fifo; do \
		echo "model: checking $$name"; \
		rumur --threads 2 model/$$name.m -o $(MODEL_BUILD)/$$name.c || exit 1; \
		cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
		timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
		status=$$?; \
		tail -3 $(MODEL_BUILD)/$$name.log; \
		grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "model: $$name failed (exit $$status)"; exit 1; }; \
	done

# Every faulty variant under tests/cases/model must give a counterexample
.PHONY: test-model
test-model:
	@mkdir -p $(MODEL_BUILD)/cases
	@for path in tests/cases/model/*.m; do \
		name=$$(basename $$path .m); \
		echo "test-model: checking $$name, which must fail"; \
		rumur --threads 2 $$path -o $(MODEL_BUILD)/cases/$$name.c || exit 1; \
		cc -O2 -mcx16 -o $(MODEL_BUILD)/cases/$$name $(MODEL_BUILD)/cases/$$name.c -lpthread || exit 1; \
		timeout 300 $(MODEL_BUILD)/cases/$$name > $(MODEL_BUILD)/cases/$$name.log 2>&1; \
		status=$$?; \
		grep -m1 "Assertion failed\|Invariant .* failed" $(MODEL_BUILD)/cases/$$name.log; \
		if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(MODEL_BUILD)/cases/$$name.log; then \
			echo "test-model: $$name did not give a counterexample (exit $$status)"; exit 1; \
		fi; \
	done

# Function checks on the RTL and the testbench
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function

# The shot count's wrap at 32,768 in the header: 32,904 back-to-back shots at P = 256, about 80 s of
# simulation, which is too long for the signed-off bench runs. Verilator builds it as sign-off builds the bench,
# with the kit's SRAM model and a model of the clock gate.
# WRAP_RTL points at another copy of the RTL, to show that the run fails on a faulty one.
WRAP_BUILD := build/bench_wrap
WRAP_RTL ?= .
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
.PHONY: bench-wrap
bench-wrap:
	rm -rf $(WRAP_BUILD)
	mkdir -p $(WRAP_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
		--Mdir $(WRAP_BUILD)/obj --top-module beardfish_dec_tb -o bench \
		$(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.sv $(addprefix $(WRAP_RTL)/,$(RTL_FILES)) $(shell jq -r '.bench.files[]' design.json) \
		> $(WRAP_BUILD)/build.log 2>&1 || { tail -20 $(WRAP_BUILD)/build.log; exit 1; }
	$(WRAP_BUILD)/obj/bench +verilator+seed+1 +test=wrap +seed=10 +period_ns=9.708 > $(WRAP_BUILD)/wrap.log 2>&1; \
		status=$$?; \
		grep "^wrap: \|^BENCH" $(WRAP_BUILD)/wrap.log | tail -4; \
		test $$status -eq 0 && grep -qx "BENCH PASS" $(WRAP_BUILD)/wrap.log && ! grep -q "BENCH FAIL\|^ERROR" $(WRAP_BUILD)/wrap.log

# Constraints and taps on the placed database
.PHONY: signoff-early
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Placed-design timing at both corners with estimated wires
.PHONY: report-place-timing
report-place-timing:
	TIMING_ODB=$(FLOW_RESULTS)/3_place.odb TIMING_SDC=$(FLOW_RESULTS)/3_place.sdc \
		openroad -exit -no_init scripts/report_timing.tcl | tee $(FLOW_RESULTS)/place_timing.txt

# The feed points that signoff/power_sources.toml holds must be those of the final database
.PHONY: check-power-sources
check-power-sources:
	@mkdir -p build/power
	POWER_ODB=$(RELEASE_RESULTS)/6_final.odb POWER_SOURCES=build/power/power_sources.toml \
		openroad -exit -no_init scripts/power_sources.tcl
	@tail -n +2 signoff/power_sources.toml | cmp -s - <(tail -n +2 build/power/power_sources.toml) \
		|| { echo "check-power-sources: signoff/power_sources.toml differs from the final database (make power-sources)"; exit 1; }

# Whole sign-off run; SIGNOFF_ARGS=--record also writes runs/signoff.csv
.PHONY: signoff-run
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# Everything from a clean checkout: synthesis to the repaired database and its GDS, then the whole sign-off
# run and the project's own checks on it.
# The steps run under scripts/run_contained.py. It refuses to start while processes of an earlier run still
# work in this checkout, and a stop (SIGINT, SIGTERM, SIGHUP) ends every process that the steps started.
.PHONY: signoff signoff-steps test-run-contained
signoff:
	/usr/bin/python3 scripts/run_contained.py --checkout $(CURDIR) --label signoff -- $(MAKE) --no-print-directory signoff-steps

signoff-steps:
	$(MAKE) --no-print-directory cell-list
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco
	@passed=0; failed=0; \
	for step in check-power-sources signoff-run check-final reset-paths scan-shift-sim reset-x-sim check-floorplan \
		test-cell-list test-final-checks test-netlist-sim bench-wrap views check-views test-views; do \
		echo "signoff: make $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			echo "signoff: $$step FAILED"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The start guard of the wrapper in a scratch checkout under build/: processes tied to the checkout by
# their working directory alone are left alone, and open files, paths in command lines, a run's marker and
# the parent shell of such a process make it refuse. RUN_CONTAINED=FILE runs the cases on another copy;
# the wrapper of commit 4a8779d fails two of them.
test-run-contained:
	bash tests/test_run_contained.sh build/test-run-contained

# Everything that CI runs, in order, with a closing count
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in cell-list test-cell-list test-run-contained signoff-function place signoff-early check-floorplan; do \
		echo "ci: make $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			echo "ci: $$step FAILED"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
