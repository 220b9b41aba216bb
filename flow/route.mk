# bizerte_vjr stages after placement, included from the top Makefile after flow/flow.mk
#
# Same pattern as flow/flow.mk: one database a stage, content-hash stamps, logs by run.sh.
# These stages run on ROUTE_THREADS threads, whatever the earlier stages use, and detailed
# routing onward on DETAIL_ROUTE_THREADS.

ROUTE_THREADS ?= 4
ROUTE_OPENROAD := env FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit
# Detailed routing, the ECO and fill may take more threads than the stages before them
DETAIL_ROUTE_THREADS ?= $(ROUTE_THREADS)
# Empty: detailed routing runs the router's whole schedule. A number caps its rounds, for a
# run that must end within a time budget; the run's record names it.
ROUTE_END_ITER ?=
DETAIL_OPENROAD := env FLOW_THREADS=$(DETAIL_ROUTE_THREADS) BVJR_ROUTE_END_ITER=$(ROUTE_END_ITER) \
  openroad -no_init -threads $(DETAIL_ROUTE_THREADS) -exit

.PHONY: bvjr-cts bvjr-grt bvjr-route bvjr-eco bvjr-final bvjr-picture

bvjr-cts: $(BVJR)/6_cts.odb
bvjr-grt: $(BVJR)/7_grt.odb
bvjr-route: $(BVJR)/8_route.odb
bvjr-eco: $(BVJR)/8_eco_hold.odb
bvjr-final: $(BVJR)/9_final.gds $(BVJR)/9_final.v

# Clock tree, macro clock pins and repair at both corners
$(BVJR)/6_cts.inputs: $(BVJR)/5_place.odb FORCE
	@$(STAMP) $@ $(BVJR)/5_place.odb flow/bizerte_vjr/clock.tcl constraints/bizerte_vjr_func.sdc \
	  constraints/bizerte_vjr_shift.sdc $(BVJR_COMMON)

$(BVJR)/6_cts.odb: $(BVJR)/6_cts.inputs
	$(RUN_STAGE) cts $(BVJR)/6_cts.log $(ROUTE_OPENROAD) flow/bizerte_vjr/clock.tcl

# Global route and repair on its parasitics
$(BVJR)/7_grt.inputs: $(BVJR)/6_cts.odb FORCE
	@$(STAMP) $@ $(BVJR)/6_cts.odb flow/bizerte_vjr/grt.tcl flow/lib/port_groups.tcl eco/a1_eco.tcl flow/lib/eco_route.tcl \
	  constraints/bizerte_vjr_func.sdc constraints/bizerte_vjr_shift.sdc $(BVJR_COMMON)

$(BVJR)/7_grt.odb: $(BVJR)/7_grt.inputs
	$(RUN_STAGE) grt $(BVJR)/7_grt.log $(ROUTE_OPENROAD) flow/bizerte_vjr/grt.tcl

# Detailed route from the saved global routes
$(BVJR)/8_route.inputs: $(BVJR)/7_grt.odb FORCE
	@$(STAMP) $@ $(BVJR)/7_grt.odb flow/bizerte_vjr/route.tcl constraints/bizerte_vjr_func.sdc $(BVJR_COMMON)

$(BVJR)/8_route.odb: $(BVJR)/8_route.inputs
	$(RUN_STAGE) route $(BVJR)/8_route.log $(DETAIL_OPENROAD) flow/bizerte_vjr/route.tcl

# ECO on extracted parasitics and the last markers
$(BVJR)/8_eco.inputs: $(BVJR)/8_route.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_route.odb flow/bizerte_vjr/eco.tcl flow/lib/eco_route.tcl flow/lib/eco_sizing.tcl constraints/bizerte_vjr_func.sdc \
	  constraints/bizerte_vjr_shift.sdc $(BVJR_COMMON)

$(BVJR)/8_eco.odb: $(BVJR)/8_eco.inputs
	$(RUN_STAGE) eco $(BVJR)/8_eco.log $(DETAIL_OPENROAD) flow/bizerte_vjr/eco.tcl

# Clean-up of the markers that the ECO's routing left
$(BVJR)/8_eco_clean.inputs: $(BVJR)/8_eco.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco.odb $(BVJR)/8_eco_drc.rpt flow/bizerte_vjr/eco_clean.tcl flow/lib/eco_route.tcl $(BVJR_COMMON)

$(BVJR)/8_eco_clean.odb: $(BVJR)/8_eco_clean.inputs
	$(RUN_STAGE) eco_clean $(BVJR)/8_eco_clean.log $(DETAIL_OPENROAD) flow/bizerte_vjr/eco_clean.tcl

# Last ECO: far clock sinks, clock buffers away from their loads, far loads of slow nets,
# hold endpoints under margin, and the nets in the clean-up's last markers
$(BVJR)/8_eco_fix.inputs: $(BVJR)/8_eco_clean.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco_clean.odb $(BVJR)/8_eco_clean_drc.rpt flow/bizerte_vjr/eco_fix.tcl flow/lib/eco_route.tcl \
	  flow/lib/eco_sizing.tcl constraints/bizerte_vjr_func.sdc $(BVJR_COMMON)

$(BVJR)/8_eco_fix.odb: $(BVJR)/8_eco_fix.inputs
	$(RUN_STAGE) eco_fix $(BVJR)/8_eco_fix.log $(DETAIL_OPENROAD) flow/bizerte_vjr/eco_fix.tcl

# Last step: chains of hold buffers where one was not enough, and end-of-line faults at
# macro pins routed again round a temporary obstruction
$(BVJR)/8_eco_last.inputs: $(BVJR)/8_eco_fix.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco_fix.odb $(BVJR)/8_eco_fix_2_drc.rpt $(BVJR)/8_eco_fix_2_after.spef flow/bizerte_vjr/eco_last.tcl \
	  flow/lib/eco_route.tcl constraints/bizerte_vjr_func.sdc $(BVJR_COMMON)

$(BVJR)/8_eco_last.odb: $(BVJR)/8_eco_last.inputs
	$(RUN_STAGE) eco_last $(BVJR)/8_eco_last.log $(DETAIL_OPENROAD) flow/bizerte_vjr/eco_last.tcl

# Hold after the last step: buffer chains at the endpoints that its clock changes left short
$(BVJR)/8_eco_hold.inputs: $(BVJR)/8_eco_last.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco_last.odb $(BVJR)/8_eco_last_drc.rpt $(BVJR)/8_eco_last_after.spef flow/bizerte_vjr/eco_hold.tcl \
	  flow/lib/eco_route.tcl constraints/bizerte_vjr_func.sdc $(BVJR_COMMON)

$(BVJR)/8_eco_hold.odb: $(BVJR)/8_eco_hold.inputs
	$(RUN_STAGE) eco_hold $(BVJR)/8_eco_hold.log $(DETAIL_OPENROAD) flow/bizerte_vjr/eco_hold.tcl

# Fill, final netlist and DEF
$(BVJR)/9_final.inputs: $(BVJR)/8_eco_hold.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco_hold.odb flow/bizerte_vjr/finish.tcl constraints/bizerte_vjr_func.sdc $(BVJR_COMMON)

$(BVJR)/9_final.odb $(BVJR)/9_final.v $(BVJR)/9_final.def &: $(BVJR)/9_final.inputs
	$(RUN_STAGE) final $(BVJR)/9_final.log $(DETAIL_OPENROAD) flow/bizerte_vjr/finish.tcl

# KLayout reads the LEF paths of the technology file from the DEF's folder, so the file is
# written for the build folder. The fake SRAMs have no layout in the kit and stay empty cells.
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(ASAP7)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BVJR)/9_klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(BVJR)

# KLayout takes the format from the file's suffix, so the partial file ends in .gds too.
$(BVJR)/9_final.gds: $(BVJR)/9_final.def $(BVJR)/9_klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(RUN_STAGE) gds $(BVJR)/9_gds.log klayout -zz -rd design_name=bizerte_vjr \
	  -rd in_def=$(BVJR)/9_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BVJR)/9_klayout.lyt -rd out_file=$(BVJR)/9_final.tmp.gds -r $(FLOW_HOME)/util/def2stream.py
	mv $(BVJR)/9_final.tmp.gds $@

# Layout picture of the final GDS
bvjr-picture: $(BVJR)/9_final.png

$(BVJR)/9_final.png: $(BVJR)/9_final.gds flow/lib/layout_picture.py
	GDS=$< LYP=$(ASAP7)/KLayout/asap7.lyp PNG=$@ $(RUN_STAGE) picture $(BVJR)/9_picture.log klayout -zz -r flow/lib/layout_picture.py
