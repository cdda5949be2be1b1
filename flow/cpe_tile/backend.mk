# cpe_tile stages after placement: clock tree, routing, finishing.
# Included by the root Makefile, whose hash-inputs, FORCE and run_openroad it uses.

.PHONY: cts grt route eco finish

cts: $(TILE)/5_cts.odb
grt: $(TILE)/6_1_grt.odb
route: $(TILE)/6_route.odb
eco: $(TILE)/6_eco.odb
finish: $(TILE)/6_final.gds

$(TILE)/cts.stamp: $(TILE)/4_place.odb constraints/cpe_tile_func.sdc flow/cpe_tile/cts.tcl \
    $(STAGE_COMMON) FORCE
	$(hash-inputs)

$(TILE)/5_cts.odb: $(TILE)/cts.stamp
	$(call run_openroad,flow/cpe_tile/cts.tcl,$(TILE)/logs/5_cts.log)

$(TILE)/grt.stamp: $(TILE)/5_cts.odb constraints/cpe_tile_func.sdc flow/cpe_tile/grt.tcl \
    flow/cpe_tile/port_branch.tcl flow/common/corners.tcl $(STAGE_COMMON) FORCE
	$(hash-inputs)

$(TILE)/6_1_grt.odb: $(TILE)/grt.stamp
	$(call run_openroad,flow/cpe_tile/grt.tcl,$(TILE)/logs/6_1_grt.log)

$(TILE)/route.stamp: $(TILE)/6_1_grt.odb flow/cpe_tile/route.tcl $(STAGE_COMMON) FORCE
	$(hash-inputs)

$(TILE)/6_route.odb: $(TILE)/route.stamp
	$(call run_openroad,flow/cpe_tile/route.tcl,$(TILE)/logs/6_route.log)

$(TILE)/eco.stamp: $(TILE)/6_route.odb constraints/cpe_tile_shift.sdc constraints/cpe_tile_func.sdc \
    flow/cpe_tile/eco.tcl flow/cpe_tile/port_branch.tcl flow/cpe_tile/port_branch_eco.tcl \
    flow/cpe_tile/eco_check.tcl flow/common/timed_liberty.tcl flow/common/extraction.tcl $(STAGE_COMMON) FORCE
	$(hash-inputs)

$(TILE)/6_eco.odb: $(TILE)/eco.stamp
	$(call run_openroad,flow/cpe_tile/eco.tcl,$(TILE)/logs/6_eco.log)
	$(call run_openroad,flow/cpe_tile/port_branch_eco.tcl,$(TILE)/logs/6_eco_port_branch.log)
	PORT_BRANCH_APPLY=$(TILE)/eco_check/port_branch_swaps.txt \
	  $(call run_openroad,flow/cpe_tile/port_branch_eco.tcl,$(TILE)/logs/6_eco_port_branch_apply.log)
	CORNER=SS $(call run_openroad,flow/cpe_tile/eco_check.tcl,$(TILE)/logs/6_eco_check_SS.log)
	CORNER=TT $(call run_openroad,flow/cpe_tile/eco_check.tcl,$(TILE)/logs/6_eco_check_TT.log)
	CORNER=FF $(call run_openroad,flow/cpe_tile/eco_check.tcl,$(TILE)/logs/6_eco_check_FF.log)

$(TILE)/finish.stamp: $(TILE)/6_eco.odb flow/cpe_tile/finish.tcl flow/common/extraction.tcl $(STAGE_COMMON) FORCE
	$(hash-inputs)

# KLayout finds the technology's LEFs relative to the DEF's folder, so their
# paths in klayout.lyt count from build/cpe_tile. The platform keeps its GDS
# layer map inside asap7.lyt, so layer_map stays empty as in ORFS.
KLAYOUT_TECH := $(TILE)/klayout.lyt
ASAP7 := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE)/finish.stamp
	$(call run_openroad,flow/cpe_tile/finish.tcl,$(TILE)/logs/6_finish.log)

# The DEF reader joins each wire's segments into one path. Read segment by
# segment, a wire whose last segment is shorter than half its width (a
# router's jog of a few nm) lost a piece on M2 in the GDS, 7 on release
# 2.0's first tile.
$(KLAYOUT_TECH): $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE)
	sed -i 's#^  </lefdef>#   <joined-paths>true</joined-paths>\n  </lefdef>#' $@
	grep -q '<joined-paths>true</joined-paths>' $@

$(TILE)/6_final.gds: $(TILE)/6_final.def $(KLAYOUT_TECH)
	klayout -zz -rd design_name=cpe_tile -rd in_def=$(TILE)/6_final.def \
	  -rd in_files="$(TILE_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TILE)/logs/6_gds.log; exit 1; }
