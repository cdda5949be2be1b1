# juliet_cpe stages after synthesis, and the tile views they read.
# Included by the root Makefile, whose hash-inputs and FORCE it uses.

TOP ?= build/juliet_cpe
TOP_SYNTH ?= build/juliet_cpe/orfs/results/asap7/juliet_cpe/base
TILE_VIEWS := $(TOP)/tile
TOP_OPENROAD := openroad -no_init -no_splash -exit
run_top_openroad = $(TOP_OPENROAD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# The views come from the routed tile and its extracted parasitics. For an
# early trial, another database of the tile can stand in, with ABSTRACT_SPEF
# left empty.
ABSTRACT_SOURCE ?= build/cpe_tile/6_final.odb
ABSTRACT_SPEF ?= build/cpe_tile/6_final.spef

.PHONY: tile-views floorplan-top pdn-top scan-top place-top

# ------------------------------------------------------------------------------
# Tile views, one openroad session for each corner

tile-views: $(TILE_VIEWS)/cpe_tile.lef $(TILE_VIEWS)/cpe_tile_slow.lib $(TILE_VIEWS)/cpe_tile_fast.lib \
  $(TILE_VIEWS)/cpe_tile_typ.lib

$(TILE_VIEWS)/views.stamp: $(ABSTRACT_SOURCE) $(ABSTRACT_SPEF) constraints/cpe_tile_func.sdc \
    constraints/cpe_tile_shift.sdc flow/juliet_cpe/abstract.tcl flow/common/view_tables.tcl \
    flow/common/timed_liberty.tcl FORCE
	$(call hash-inputs,$(ABSTRACT_SOURCE))

# tile_view CORNER MODE: the shift mode's session measures, the functional
# one writes the view
tile_view = ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_SPEF=$(ABSTRACT_SPEF) CORNER=$(1) MODE=$(2) \
  $(call run_top_openroad,flow/juliet_cpe/abstract.tcl,$(TILE_VIEWS)/logs/abstract_$(1)_$(2).log)

$(TILE_VIEWS)/cpe_tile_%_shift.dict: $(TILE_VIEWS)/views.stamp
	$(call tile_view,$*,shift)

$(TILE_VIEWS)/cpe_tile_slow.lib $(TILE_VIEWS)/cpe_tile.lef &: $(TILE_VIEWS)/views.stamp $(TILE_VIEWS)/cpe_tile_slow_shift.dict
	$(call tile_view,slow,func)

$(TILE_VIEWS)/cpe_tile_fast.lib: $(TILE_VIEWS)/views.stamp $(TILE_VIEWS)/cpe_tile_fast_shift.dict
	$(call tile_view,fast,func)

$(TILE_VIEWS)/cpe_tile_typ.lib: $(TILE_VIEWS)/views.stamp $(TILE_VIEWS)/cpe_tile_typ_shift.dict
	$(call tile_view,typ,func)

# Clock latency of the tile's port registers pin by pin (SS), which the top's
# clock tree stage balances its crossing registers to. Made in sta from the
# routed tile's netlist and parasitics.
TILE_PORT_LATENCY := $(TILE_VIEWS)/cpe_tile_port_latency.tsv

$(TILE_VIEWS)/port_latency.stamp: build/cpe_tile/6_final.v $(ABSTRACT_SPEF) constraints/cpe_tile_func.sdc \
    flow/juliet_cpe/port_latency.tcl flow/common/timed_liberty.tcl FORCE
	$(hash-inputs)

$(TILE_PORT_LATENCY): $(TILE_VIEWS)/port_latency.stamp
	PORT_LATENCY_NETLIST=build/cpe_tile/6_final.v PORT_LATENCY_SPEF=$(ABSTRACT_SPEF) \
	  PORT_LATENCY_SDC=constraints/cpe_tile_func.sdc PORT_LATENCY_TABLE=$@ \
	  sta -no_init -no_splash -threads 4 -exit flow/juliet_cpe/port_latency.tcl \
	  > $(TILE_VIEWS)/logs/port_latency.log 2>&1 || { tail -20 $(TILE_VIEWS)/logs/port_latency.log; exit 1; }

# ------------------------------------------------------------------------------
# Top stages through placement

floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/3_scan.odb
place-top: $(TOP)/4_place.odb

$(TOP)/floorplan.stamp: $(TOP_SYNTH)/1_2_yosys.v $(TILE_VIEWS)/cpe_tile.lef \
    flow/juliet_cpe/floorplan.tcl flow/juliet_cpe/pins.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_top_openroad,flow/juliet_cpe/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/pdn.stamp: $(TOP)/2_floorplan.odb flow/juliet_cpe/pdn.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp
	$(call run_top_openroad,flow/juliet_cpe/pdn.tcl,$(TOP)/logs/3_pdn.log)

$(TOP)/scan.stamp: $(TOP)/3_pdn.odb flow/juliet_cpe/scan.tcl flow/common/scan_chains.tcl \
    flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/3_scan.odb: $(TOP)/scan.stamp
	$(call run_top_openroad,flow/juliet_cpe/scan.tcl,$(TOP)/logs/3_scan.log)

$(TOP)/place.stamp: $(TOP)/3_scan.odb $(TILE_VIEWS)/cpe_tile_slow.lib constraints/juliet_cpe_func.sdc \
    flow/juliet_cpe/place.tcl flow/common/scan_chains.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/4_place.odb: $(TOP)/place.stamp
	$(call run_top_openroad,flow/juliet_cpe/place.tcl,$(TOP)/logs/4_place.log)
	IMAGE_ODB=$@ IMAGE_PNG=$(TOP)/4_place.png QT_QPA_PLATFORM=offscreen \
	  $(call run_top_openroad,-gui flow/common/layout_image.tcl,$(TOP)/logs/4_place_image.log)

# ------------------------------------------------------------------------------
# Top stages after placement: clock trees, routing, finishing

.PHONY: cts-top grt-top route-top fix-top finish-top eco-top close-top
cts-top: $(TOP)/5_cts.odb
grt-top: $(TOP)/6_1_grt.odb
route-top: $(TOP)/6_route.odb
fix-top: $(TOP)/6_fix.odb
finish-top: $(TOP)/6_final.gds
eco-top: $(TOP)/6_eco.odb
close-top: $(TOP)/6_close.odb

TOP_TILE_LIBS := $(TILE_VIEWS)/cpe_tile_slow.lib $(TILE_VIEWS)/cpe_tile_fast.lib

$(TOP)/cts_band.stamp: $(TOP)/4_place.odb $(TOP_TILE_LIBS) constraints/juliet_cpe_func.sdc \
    flow/juliet_cpe/cts_band.tcl flow/common/corners.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/5_1_cts.odb: $(TOP)/cts_band.stamp
	$(call run_top_openroad,flow/juliet_cpe/cts_band.tcl,$(TOP)/logs/5_1_cts.log)

$(TOP)/cts.stamp: $(TOP)/5_1_cts.odb $(TOP_TILE_LIBS) $(TILE_PORT_LATENCY) constraints/juliet_cpe_func.sdc \
    flow/juliet_cpe/cts.tcl flow/juliet_cpe/crossing_balance.tcl flow/juliet_cpe/scan_hold.tcl flow/common/corners.tcl \
    flow/common/timed_liberty.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/5_cts.odb: $(TOP)/cts.stamp
	$(call run_top_openroad,flow/juliet_cpe/cts.tcl,$(TOP)/logs/5_cts.log)

# Picture of the core clock's distribution after the clock tree stage, drawn
# with KLayout's Python module
PYTHON_EXE ?= python3
.PHONY: clock-image
clock-image: $(TOP)/5_cts_clock.png
$(TOP)/5_cts_clock.png: $(TOP)/5_cts.odb flow/juliet_cpe/clock_nets.tcl flow/juliet_cpe/clock_image.py
	CLOCK_ODB=$< CLOCK_SEGMENTS=$(TOP)/5_cts_clock.txt \
	  $(call run_top_openroad,flow/juliet_cpe/clock_nets.tcl,$(TOP)/logs/5_cts_clock.log)
	$(PYTHON_EXE) flow/juliet_cpe/clock_image.py $(TOP)/5_cts_clock.txt $@

$(TOP)/grt.stamp: $(TOP)/5_cts.odb $(TOP_TILE_LIBS) constraints/juliet_cpe_func.sdc \
    flow/juliet_cpe/grt.tcl flow/juliet_cpe/scan_hold.tcl flow/common/corners.tcl \
    flow/common/timed_liberty.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/6_1_grt.odb: $(TOP)/grt.stamp
	$(call run_top_openroad,flow/juliet_cpe/grt.tcl,$(TOP)/logs/6_1_grt.log)

$(TOP)/route.stamp: $(TOP)/6_1_grt.odb flow/juliet_cpe/route.tcl flow/common/reroute.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/6_route.odb: $(TOP)/route.stamp
	$(call run_top_openroad,flow/juliet_cpe/route.tcl,$(TOP)/logs/6_route.log)

# Repair on the detailed route: the route's parasitics in a session of their
# own (extraction drops the router's patches in memory), then transition
# repair, legalisation of what it added and routing of the touched nets and
# of those in the router's markers.
$(TOP)/fix.stamp: $(TOP)/6_route.odb $(TOP_TILE_LIBS) constraints/juliet_cpe_func.sdc \
    flow/juliet_cpe/route_extract.tcl flow/juliet_cpe/fix.tcl flow/common/extraction.tcl \
    flow/common/reroute.tcl flow/common/corners.tcl flow/common/timed_liberty.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

$(TOP)/6_fix.odb: $(TOP)/fix.stamp
	$(call run_top_openroad,flow/juliet_cpe/route_extract.tcl,$(TOP)/logs/6_route_extract.log)
	$(call run_top_openroad,flow/juliet_cpe/fix.tcl,$(TOP)/logs/6_fix.log)

$(TOP)/finish.stamp: $(TOP)/6_fix.odb flow/juliet_cpe/finish.tcl flow/common/extraction.tcl \
    flow/common/stage.tcl FORCE
	$(hash-inputs)

# Fill and extraction
$(TOP)/6_finish.odb $(TOP)/6_finish.spef &: $(TOP)/finish.stamp
	$(call run_top_openroad,flow/juliet_cpe/finish.tcl,$(TOP)/logs/6_finish.log)

$(TOP)/eco.stamp: $(TOP)/6_finish.odb $(TOP)/6_finish.spef $(TOP_TILE_LIBS) $(TILE_PORT_LATENCY) \
    constraints/juliet_cpe_func.sdc flow/juliet_cpe/eco.tcl flow/common/corners.tcl \
    flow/common/timed_liberty.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

# Vt swaps on the extracted database
$(TOP)/6_eco.odb: $(TOP)/eco.stamp
	ECO_STAGE=eco $(call run_top_openroad,flow/juliet_cpe/eco.tcl,$(TOP)/logs/6_eco.log)

$(TOP)/close.stamp: $(TOP)/6_eco.odb $(TOP)/6_finish.spef $(TOP_TILE_LIBS) constraints/juliet_cpe_func.sdc \
    flow/juliet_cpe/close.tcl flow/common/extraction.tcl flow/common/reroute.tcl flow/common/corners.tcl \
    flow/common/timed_liberty.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

# Closing ECO with new cells and a new route: clock pins over their slew,
# port registers' clocks, hold at FF; then fill and extraction
$(TOP)/6_close.odb $(TOP)/6_close.spef &: $(TOP)/close.stamp
	$(call run_top_openroad,flow/juliet_cpe/close.tcl,$(TOP)/logs/6_close.log)

$(TOP)/final.stamp: $(TOP)/6_close.odb $(TOP)/6_close.spef $(TOP_TILE_LIBS) $(TILE_PORT_LATENCY) \
    constraints/juliet_cpe_func.sdc flow/juliet_cpe/eco.tcl flow/common/corners.tcl \
    flow/common/timed_liberty.tcl flow/common/stage.tcl FORCE
	$(hash-inputs)

# The Vt swaps again on the new route, which keeps its wires and so its SPEF
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/final.stamp
	ECO_STAGE=final $(call run_top_openroad,flow/juliet_cpe/eco.tcl,$(TOP)/logs/6_final_eco.log)
	cp $(TOP)/6_close.spef $(TOP)/6_final.spef

# The tile's GDS goes in by cell name, beside the standard cells'. Wires
# are read as joined paths, as for the tile (flow/cpe_tile/backend.mk).
TOP_KLAYOUT_TECH := $(TOP)/klayout.lyt
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TILE_VIEWS)/cpe_tile.lef
TOP_GDS_IN := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/cpe_tile/6_final.gds

$(TOP_KLAYOUT_TECH): $(ASAP7_DIR)/KLayout/asap7.lyt $(TILE_VIEWS)/cpe_tile.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	sed -i 's#^  </lefdef>#   <joined-paths>true</joined-paths>\n  </lefdef>#' $@
	grep -q '<joined-paths>true</joined-paths>' $@

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP_KLAYOUT_TECH) build/cpe_tile/6_final.gds
	klayout -zz -rd design_name=juliet_cpe -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty by corner, netlists, SPEF and SDC

HANDOFF := build/handoff
.PHONY: handoff
handoff: $(HANDOFF)/juliet_cpe_slow.lib $(HANDOFF)/juliet_cpe_fast.lib $(HANDOFF)/juliet_cpe_typ.lib \
    $(HANDOFF)/juliet_cpe.v.gz $(HANDOFF)/cpe_tile.v.gz $(HANDOFF)/juliet_cpe_func.sdc \
    $(TOP)/6_final.gds $(TOP)/6_final.spef build/cpe_tile/6_final.gds build/cpe_tile/6_final.spef tile-views
	cp $(TOP)/6_final.gds $(HANDOFF)/juliet_cpe.gds
	cp $(TOP)/6_final.spef $(HANDOFF)/juliet_cpe.spef
	cp build/cpe_tile/6_final.gds $(HANDOFF)/cpe_tile.gds
	cp build/cpe_tile/6_final.spef $(HANDOFF)/cpe_tile.spef
	cp $(TILE_VIEWS)/cpe_tile.lef $(TILE_VIEWS)/cpe_tile_slow.lib $(TILE_VIEWS)/cpe_tile_fast.lib \
	  $(TILE_VIEWS)/cpe_tile_typ.lib $(HANDOFF)/
	git rev-parse HEAD > $(HANDOFF)/commit.txt
	git diff --quiet HEAD -- flow constraints scripts rtl Makefile || echo "with uncommitted changes" >> $(HANDOFF)/commit.txt
	@ls -l $(HANDOFF)

# Netlists compressed without a time stamp, so that a rebuild gives the same
# bytes, and the modes' constraints as they are
$(HANDOFF)/juliet_cpe.v.gz: $(TOP)/6_final.v
	mkdir -p $(HANDOFF)
	gzip -n -c $< > $@

$(HANDOFF)/cpe_tile.v.gz: build/cpe_tile/6_final.v
	mkdir -p $(HANDOFF)
	gzip -n -c $< > $@

$(HANDOFF)/juliet_cpe_func.sdc: constraints/juliet_cpe_func.sdc constraints/juliet_cpe_shift.sdc
	mkdir -p $(HANDOFF)
	cp constraints/juliet_cpe_func.sdc constraints/juliet_cpe_shift.sdc $(HANDOFF)/

# The folder of views committed for a chip team (handoff/), from the build
.PHONY: handoff-folder
handoff-folder: handoff
	scripts/handoff_folder.sh $(HANDOFF) handoff

$(HANDOFF)/views.stamp: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_TILE_LIBS) $(TILE_VIEWS)/cpe_tile_typ.lib \
    constraints/juliet_cpe_func.sdc flow/juliet_cpe/views.tcl flow/common/view_tables.tcl flow/common/timed_liberty.tcl FORCE
	$(hash-inputs)

top_view = CORNER=$(1) $(call run_top_openroad,flow/juliet_cpe/views.tcl,$(TOP)/logs/views_$(1).log)

$(HANDOFF)/juliet_cpe_slow.lib $(HANDOFF)/juliet_cpe.lef &: $(HANDOFF)/views.stamp
	$(call top_view,slow)

$(HANDOFF)/juliet_cpe_fast.lib: $(HANDOFF)/views.stamp
	$(call top_view,fast)

$(HANDOFF)/juliet_cpe_typ.lib: $(HANDOFF)/views.stamp
	$(call top_view,typ)
