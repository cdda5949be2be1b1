# juliet-cpe implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# openroad SCRIPT, its log; the log's tail is shown when the script fails
run_openroad = $(OPENROAD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: all synth-tile synth-top floorplan pdn scan place ci-tile dead-cells-case early-tile early-top clean-tile \
  model-check bench reset-x crossing-bench vectors-check ci FORCE
all: place

# A stage reruns only when the content of its inputs changes. Its stamp holds
# the inputs' hashes and settings, and is rewritten only when they differ, so
# make's timestamps follow content.
define hash-inputs
@mkdir -p $(@D)/logs
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis (ORFS)

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform's
# config.mk assigns DONT_USE_CELLS outright, so the whole list goes on make's
# command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/cpe_tile.json)
TOP_RTL := $(call design_files,design.json)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

synth_result = build/$(1)/orfs/results/asap7/$(1)/base
synth_cells = tclsh flow/common/synth_cells.tcl build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(1) \
  | tee build/$(1)/logs/1_synth_cells.log

TILE := build/cpe_tile
TILE_SYNTH := $(call synth_result,cpe_tile)
TOP := build/juliet_cpe
TOP_SYNTH := $(call synth_result,juliet_cpe)

synth-tile: $(TILE_SYNTH)/1_2_yosys.v
synth-top: $(TOP_SYNTH)/1_2_yosys.v

$(TILE)/synth.stamp: $(TILE_RTL) flow/cpe_tile/config.mk constraints/cpe_tile_func.sdc \
    flow/common/canonicalize.tcl FORCE
	$(call hash-inputs,$(DONT_USE_CELLS))

$(TILE_SYNTH)/1_2_yosys.v: $(TILE)/synth.stamp
	$(call orfs,cpe_tile) clean_synth synth > $(TILE)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TILE)/logs/1_synth.log; exit 1; }
	$(call synth_cells,cpe_tile)

# The top's netlist holds the tile as a black box. Its 1_synth.odb needs the
# tile's LEF, so the top stops at the netlist here.
$(TOP)/synth.stamp: $(TOP_RTL) flow/juliet_cpe/config.mk constraints/juliet_cpe_func.sdc \
    flow/common/canonicalize.tcl FORCE
	$(call hash-inputs,$(DONT_USE_CELLS))

$(TOP_SYNTH)/1_2_yosys.v: $(TOP)/synth.stamp
	$(call orfs,juliet_cpe) clean_synth $(CURDIR)/$@ > $(TOP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	$(call synth_cells,juliet_cpe)

# ------------------------------------------------------------------------------
# Tile stages through global placement (our own Tcl)

floorplan: $(TILE)/2_floorplan.odb
pdn: $(TILE)/3_pdn.odb
scan: $(TILE)/3_scan.odb
place: $(TILE)/4_place.odb

STAGE_COMMON := flow/common/stage.tcl

$(TILE)/floorplan.stamp: $(TILE_SYNTH)/1_2_yosys.v constraints/cpe_tile_func.sdc \
    flow/cpe_tile/floorplan.tcl $(STAGE_COMMON) FORCE
	$(hash-inputs)

$(TILE)/2_floorplan.odb: $(TILE)/floorplan.stamp
	$(call run_openroad,flow/cpe_tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log)

$(TILE)/pdn.stamp: $(TILE)/2_floorplan.odb flow/cpe_tile/pdn.tcl $(STAGE_COMMON) FORCE
	$(hash-inputs)

$(TILE)/3_pdn.odb: $(TILE)/pdn.stamp
	$(call run_openroad,flow/cpe_tile/pdn.tcl,$(TILE)/logs/3_pdn.log)

$(TILE)/scan.stamp: $(TILE)/3_pdn.odb flow/cpe_tile/scan.tcl flow/common/scan_chains.tcl \
    $(STAGE_COMMON) FORCE
	$(hash-inputs)

$(TILE)/3_scan.odb: $(TILE)/scan.stamp
	$(call run_openroad,flow/cpe_tile/scan.tcl,$(TILE)/logs/3_scan.log)

$(TILE)/place.stamp: $(TILE)/3_scan.odb constraints/cpe_tile_func.sdc flow/cpe_tile/place.tcl \
    flow/common/scan_chains.tcl $(STAGE_COMMON) FORCE
	$(hash-inputs)

$(TILE)/4_place.odb: $(TILE)/place.stamp
	$(call run_openroad,flow/cpe_tile/place.tcl,$(TILE)/logs/4_place.log)
	IMAGE_ODB=$@ IMAGE_PNG=$(TILE)/4_place.png QT_QPA_PLATFORM=offscreen \
	  $(call run_openroad,-gui flow/common/layout_image.tcl,$(TILE)/logs/4_place_image.log)

# ------------------------------------------------------------------------------
# Checks

# CI holds the placed tile to its constraints, its supplies and the floorplan
# and scan targets. Each check fails the target on a bad input.
ci-tile: $(TILE)/4_place.odb $(TOP_SYNTH)/1_2_yosys.v
	mkdir -p build/checks
	for mode in func shift; do \
	  CHECK_ODB=$(TILE)/4_place.odb CHECK_SDC=constraints/cpe_tile_$$mode.sdc \
	    $(call run_openroad,flow/common/check_design.tcl,$(TILE)/logs/ci_$$mode.log); \
	  grep -E '^(PASS|FAIL)' $(TILE)/logs/ci_$$mode.log; \
	done
	$(call run_openroad,scripts/check_floorplan.tcl,$(TILE)/logs/ci_floorplan.log)
	grep -E '^(ok|FAIL|PASS)' $(TILE)/logs/ci_floorplan.log
	$(OPENROAD) tests/cases/release_1_0_outline.tcl > build/checks/release_1_0_outline.log 2>&1
	if TILE_DIR=build/checks/release_1_0_outline $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/checks/release_1_0_outline_check.log 2>&1; then \
	  echo "FAIL the floorplan check passed release 1.0's outline"; exit 1; \
	fi
	grep -q '^FAIL die side 92.88 um, by the rule' build/checks/release_1_0_outline_check.log \
	  || { tail -20 build/checks/release_1_0_outline_check.log; echo "FAIL the floorplan check did not fail on the outline"; exit 1; }
	@echo "ci-tile: placed tile passes its checks, and the check fails on release 1.0's outline"

# The dead-cell check of every stage must fail on a netlist with one
# inverter that drives nothing, and name that inverter alone.
dead-cells-case:
	mkdir -p build/checks
	if $(OPENROAD) tests/cases/dead_cell.tcl > build/checks/dead_cell.log 2>&1; then \
	  echo "FAIL the dead-cell check passed tests/cases/dead_cell.v"; exit 1; \
	fi
	grep -q '^dead cell: dead_inverter ' build/checks/dead_cell.log \
	  && grep -q '1 cells at tests/cases/dead_cell.v drive nothing' build/checks/dead_cell.log \
	  || { tail -20 build/checks/dead_cell.log; echo "FAIL the dead-cell check did not fail on dead_inverter alone"; exit 1; }
	@echo "dead-cells-case: the check fails on dead_inverter alone"

early-tile: $(TILE)/4_place.odb
	signoff run signoff/cpe_tile.toml --early $(TILE)/4_place.odb

early-top: $(TOP_SYNTH)/1_2_yosys.v
	signoff run signoff/juliet_cpe.toml --early $(TOP_SYNTH)/1_2_yosys.v

# ------------------------------------------------------------------------------
# Function: the model's worked examples, then the bench with its mutants

model-check:
	python3 model/juliet_cpe_model.py --selftest

# The coverage and mutant checks also run the gate bench, signoff/juliet_cpe.toml's extra bench.
# The tile's own mutants are drawn in cpe_tile where it stands in the top's bench.
BENCH_JOBS ?= 4

bench: model-check
	signoff run signoff/juliet_cpe.toml -j $(BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench_juliet_cpe
	signoff run signoff/cpe_tile.toml -j $(BENCH_JOBS) --only lock,design,bench,mutants --out build/signoff/bench_cpe_tile

# Four-state simulation: no control output unknown after reset
reset-x:
	scripts/reset_x_check.sh

# Resets in the middle of both clock-domain crossings, at clock ratios from 1/8 to 8
CROSSING_JOBS ?= 4

crossing-bench:
	scripts/crossing_bench.sh --jobs $(CROSSING_JOBS)

# The committed vectors made again from the generator and the model
vectors-check:
	scripts/vectors_check.sh

# Release 2.0's lane against release 1.0's, outside CI: each lane against its
# own shell form by SAT, then both lanes' D vectors over every rotated input
.PHONY: lane-equivalence lane-equivalence-cases
LANE_THREADS ?= 4

lane-equivalence:
	status=0; \
	scripts/lane_proof.sh release_1_0 || status=1; \
	scripts/lane_proof.sh release_2_0 || status=1; \
	LANE_THREADS=$(LANE_THREADS) scripts/lane_vectors.sh || status=1; \
	exit $$status

# Each step on a lane broken in one line must fail where expected
lane-equivalence-cases:
	LANE_THREADS=$(LANE_THREADS) scripts/lane_equivalence_cases.sh

# Everything that CI runs, as the README gives it
ci: bench reset-x crossing-bench vectors-check dead-cells-case ci-tile early-tile early-top
	@echo "ci: all checks passed"

clean-tile:
	rm -rf $(TILE)

# ------------------------------------------------------------------------------
# Sign-off of both levels and the project's own checks (outside CI; hours).
# Run as `make -k signoff`, so that one failing check does not stop the rest.

.PHONY: release release-tile signoff signoff-tile signoff-top checks flat-timing view-vs-flat view-vs-flat-case view-vs-flat-arc-case view-vs-flat-reference-case slvt-share utilization \
  scan-flush reset-x-netlist power-ratios
signoff: signoff-tile signoff-top checks handoff

# Parallel jobs of a sign-off run. The top's DRC runs one KLayout job per
# sampled window (294 windows, 1 h 27 min of its run's 1 h 53 min at 6 jobs
# on the fourth pass), so the top's run takes more.
SIGNOFF_JOBS_TILE ?= 4
SIGNOFF_JOBS_TOP ?= 12

# Each run holds the committed hand-off views equal to the build's ([[rebuilt]])
signoff-tile: $(TILE)/6_final.odb $(TILE)/6_final.gds tile-views build/handoff/cpe_tile.v.gz
	mkdir -p build/signoff
	signoff run signoff/cpe_tile.toml --record -j $(SIGNOFF_JOBS_TILE) 2>&1 | tee build/signoff/cpe_tile.log

# The top's level check reads the tile's own run, which comes first.
# SIGNOFF_TILE_RUN= leaves it out where the tile's run is already there.
SIGNOFF_TILE_RUN ?= signoff-tile
signoff-top: $(SIGNOFF_TILE_RUN) $(TOP)/6_final.odb $(TOP)/6_final.gds tile-views handoff
	mkdir -p build/signoff
	signoff run signoff/juliet_cpe.toml --record -j $(SIGNOFF_JOBS_TOP) 2>&1 | tee build/signoff/juliet_cpe.log

# Release: after make signoff, whose runs record their figures in
# runs/signoff.csv, both levels again with the release bars, where an open
# item fails and the figures are compared with that record. Each goes to a
# folder of its own, so that the runs of make signoff stay as they are (the
# top's level check reads the tile's run under build/signoff/cpe_tile).
release-tile: signoff-tile
	signoff run signoff/cpe_tile.toml --release -j $(SIGNOFF_JOBS_TILE) \
	  --out build/signoff/release_cpe_tile 2>&1 | tee build/signoff/release_cpe_tile.log

release: release-tile signoff-top
	signoff run signoff/juliet_cpe.toml --release -j $(SIGNOFF_JOBS_TOP) \
	  --out build/signoff/release_juliet_cpe 2>&1 | tee build/signoff/release_juliet_cpe.log

ROUTED := $(TILE)/6_final.v $(TILE)/6_final.spef $(TOP)/6_final.v $(TOP)/6_final.spef

checks: flat-timing view-vs-flat slvt-share utilization scan-flush reset-x-netlist power-ratios port-branch

# Flat timing on the top's global route (netlist and estimated parasitics)
# with the routed tile, whose views the top was built with, to judge a pass
# before its detailed route. SS, func; the figures are an estimate and don't
# count for sign-off.
.PHONY: flat-estimate
flat-estimate: $(TILE)/6_final.v $(TILE)/6_final.spef $(TOP)/6_1_grt.odb
	TOP_NETLIST=$(TOP)/6_1_grt.v TILE_NETLIST=$(TILE)/6_final.v \
	  TOP_SPEF=$(TOP)/6_1_grt_slow.spef TILE_SPEF=$(TILE)/6_final.spef FLAT_REPORT_DIR=build/flat_estimate \
	  scripts/flat_timing.sh SS func > /dev/null || true
	grep -E '^(ok|FAIL|FIGURE)' build/flat_estimate/flat_timing_func_SS.log

flat-timing: $(ROUTED) tile-views
	status=0; for mode in func shift; do for corner in SS TT FF; do \
	  scripts/flat_timing.sh $$corner $$mode > /dev/null || status=1; \
	  tail -n 12 build/flat_timing/flat_timing_$${mode}_$$corner.log | grep -E '^(ok|FAIL|PASS)'; \
	done; done; exit $$status

view-vs-flat: $(ROUTED) tile-views
	status=0; for run in SS:func TT:func FF:func SS:shift FF:shift; do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  scripts/view_vs_flat.sh $$corner $$mode > /dev/null || status=1; \
	  grep -E '^(pins:|setup|hold|PASS|FAIL)' build/view_vs_flat/view_vs_flat_$${mode}_$$corner.log || true; \
	done; exit $$status

# The same check on a copy of the slow view whose in_data[40] setup is 500 ps
# optimistic. It must end in a miss (exit 1) that names that pin.
view-vs-flat-case: $(ROUTED) tile-views
	mkdir -p build/checks
	tclsh tests/cases/optimistic_view.tcl $(TOP)/tile/cpe_tile_slow.lib build/checks/cpe_tile_slow_optimistic.lib 'in_data[40]' 500
	status=0; TILE_VIEW=build/checks/cpe_tile_slow_optimistic.lib VIEW_REPORT_DIR=build/checks/view_vs_flat \
	  scripts/view_vs_flat.sh SS func > build/checks/view_vs_flat_case.log || status=$$?; \
	grep -E '^(setup|hold|PASS|FAIL)' build/checks/view_vs_flat_case.log || true; \
	if [[ $$status -ne 1 ]] || ! grep -qE '^setup worst optimism \+[0-9.]+ ps at g_tile\[[0-9]+\]\.u_tile/in_data\[40\] ' \
	    build/checks/view_vs_flat_case.log; then \
	  echo "FAIL the view check did not catch the optimistic in_data[40] (exit $$status)"; exit 1; \
	fi

# And on a copy of the slow view that keeps only the latest clock-to-output
# arc of each output, as a view with one table per arc would. It must end in
# a miss (exit 1) on hold at an out_wsum pin.
view-vs-flat-arc-case: $(ROUTED) tile-views
	mkdir -p build/checks
	tclsh tests/cases/latest_arc_only.tcl $(TOP)/tile/cpe_tile_slow.lib build/checks/cpe_tile_slow_latest_only.lib
	status=0; TILE_VIEW=build/checks/cpe_tile_slow_latest_only.lib VIEW_REPORT_DIR=build/checks/view_vs_flat_arc \
	  scripts/view_vs_flat.sh SS func > build/checks/view_vs_flat_arc_case.log || status=$$?; \
	grep -E '^(setup|hold|PASS|FAIL)' build/checks/view_vs_flat_arc_case.log || true; \
	if [[ $$status -ne 1 ]] || ! grep -qE '^hold worst optimism \+[0-9.]+ ps at g_tile\[[0-9]+\]\.u_tile/out_wsum\[[0-9]+\] ' \
	    build/checks/view_vs_flat_arc_case.log; then \
	  echo "FAIL the view check did not catch the latest-only clock-to-output at out_wsum (exit $$status)"; exit 1; \
	fi

# And with the flat session pointed at another register of the top for the
# core_clk budgets than the view's session takes (tests/cases/other_reference.txt,
# a register of release 1.0's netlist). It must stop as unable to compare (exit 2).
view-vs-flat-reference-case: $(ROUTED) tile-views
	mkdir -p build/checks
	status=0; VIEW_REFERENCE_FILE=tests/cases/other_reference.txt VIEW_REPORT_DIR=build/checks/view_vs_flat_reference \
	  scripts/view_vs_flat.sh SS func > build/checks/view_vs_flat_reference_case.log || status=$$?; \
	grep -E '^FAIL' build/checks/view_vs_flat_reference_case.log || true; \
	if [[ $$status -ne 2 ]] || ! grep -q 'count the port budgets from different registers' build/checks/view_vs_flat_reference_case.log; then \
	  echo "FAIL the view check did not stop on two reference registers (exit $$status)"; exit 1; \
	fi

# The tile's port branch on the finished tile, extracted at SS: at most 10 ps
.PHONY: port-branch
port-branch: $(TILE)/6_final.odb
	mkdir -p build/checks
	$(call run_openroad,flow/cpe_tile/port_branch_check.tcl,build/checks/port_branch.log)
	grep -E '^(PASS|FAIL)' build/checks/port_branch.log

slvt-share: $(TILE)/6_final.odb $(TOP)/6_final.odb
	mkdir -p build/signoff
	$(OPENROAD) scripts/slvt_share.tcl 2>&1 | tee build/signoff/slvt_share.log

utilization: $(TILE)/6_final.odb $(TOP)/6_final.odb
	mkdir -p build/signoff
	$(OPENROAD) scripts/utilization.tcl 2>&1 | tee build/signoff/utilization.log

scan-flush: $(TILE)/6_final.v $(TOP)/6_final.v
	scripts/scan_flush.sh $(TILE)/6_final.v $(TOP)/6_final.v

reset-x-netlist: $(TILE)/6_final.v $(TOP)/6_final.v
	scripts/reset_x_check.sh --netlist $(TILE)/6_final.v $(TOP)/6_final.v

power-ratios: $(ROUTED)
	scripts/power_ratios.sh $(TOP)/6_final.v $(TILE)/6_final.v $(TOP)/6_final.spef $(TILE)/6_final.spef

include flow/cpe_tile/backend.mk
include flow/juliet_cpe/juliet_cpe.mk
