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
bvjr-eco: $(BVJR)/8_eco_last.odb
bvjr-final: $(BVJR)/9_final.gds $(BVJR)/9_final.v

# Clock tree, macro clock pins and repair at both corners
$(BVJR)/6_cts.inputs: $(BVJR)/5_place.odb FORCE
	@$(STAMP) $@ $(BVJR)/5_place.odb flow/bizerte_vjr/clock.tcl flow/lib/port_groups.tcl constraints/bizerte_vjr_func.sdc \
	  constraints/bizerte_vjr_shift.sdc $(BVJR_COMMON)

$(BVJR)/6_cts.odb: $(BVJR)/6_cts.inputs
	$(RUN_STAGE) cts $(BVJR)/6_cts.log $(ROUTE_OPENROAD) flow/bizerte_vjr/clock.tcl

# Global route and repair on its parasitics
$(BVJR)/7_grt.inputs: $(BVJR)/6_cts.odb FORCE
	@$(STAMP) $@ $(BVJR)/6_cts.odb flow/bizerte_vjr/grt.tcl flow/lib/port_groups.tcl flow/lib/clock_balance.tcl \
	  eco/a1_eco.tcl flow/lib/eco.tcl constraints/bizerte_vjr_func.sdc constraints/bizerte_vjr_shift.sdc $(BVJR_COMMON)

$(BVJR)/7_grt.odb: $(BVJR)/7_grt.inputs
	$(RUN_STAGE) grt $(BVJR)/7_grt.log $(ROUTE_OPENROAD) flow/bizerte_vjr/grt.tcl

# Detailed route from the saved global routes
$(BVJR)/8_route.inputs: $(BVJR)/7_grt.odb FORCE
	@$(STAMP) $@ $(BVJR)/7_grt.odb flow/bizerte_vjr/route.tcl flow/lib/eco.tcl constraints/bizerte_vjr_func.sdc $(BVJR_COMMON)

$(BVJR)/8_route.odb: $(BVJR)/8_route.inputs
	$(RUN_STAGE) route $(BVJR)/8_route.log $(DETAIL_OPENROAD) flow/bizerte_vjr/route.tcl

# ECO passes on extracted parasitics: pass 1 repairs broadly, passes 2 and 3 mend what the
# pass before left (flow/bizerte_vjr/eco.tcl)
ECO_COMMON := flow/bizerte_vjr/eco.tcl flow/lib/eco.tcl flow/lib/eco_steps.tcl flow/lib/eco_hold_buffers.tcl flow/lib/eco_off_access.py constraints/bizerte_vjr_func.sdc constraints/bizerte_vjr_shift.sdc \
  $(BVJR_COMMON)

$(BVJR)/8_eco_1.inputs: $(BVJR)/8_route.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_route.odb $(BVJR)/8_route_drc.rpt $(ECO_COMMON)

$(BVJR)/8_eco_2.inputs: $(BVJR)/8_eco_1.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco_1.odb $(BVJR)/8_eco_1_drc.rpt $(BVJR)/8_eco_1_after.spef $(ECO_COMMON)

$(BVJR)/8_eco_3.inputs: $(BVJR)/8_eco_2.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco_2.odb $(BVJR)/8_eco_2_drc.rpt $(BVJR)/8_eco_2_after.spef $(ECO_COMMON)

$(BVJR)/8_eco_%.odb: $(BVJR)/8_eco_%.inputs
	BVJR_ECO_PASS=$* $(RUN_STAGE) eco_$* $(BVJR)/8_eco_$*.log $(DETAIL_OPENROAD) flow/bizerte_vjr/eco.tcl

# What the passes left: setup by Vt swaps, nets over the slew limit by repeater chains, and the
# route of those nets and of the nets in pass 3's markers (flow/bizerte_vjr/eco_last.tcl)
$(BVJR)/8_eco_last.inputs: $(BVJR)/8_eco_3.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco_3.odb $(BVJR)/8_eco_3_drc.rpt $(BVJR)/8_eco_3_after.spef flow/bizerte_vjr/eco_last.tcl flow/lib/eco.tcl flow/lib/eco_steps.tcl \
	  flow/lib/eco_vt.tcl flow/lib/eco_repeaters.tcl flow/lib/eco_off_access.py flow/lib/port_groups.tcl constraints/bizerte_vjr_func.sdc \
	  constraints/bizerte_vjr_shift.sdc $(BVJR_COMMON)

$(BVJR)/8_eco_last.odb: $(BVJR)/8_eco_last.inputs
	$(RUN_STAGE) eco_last $(BVJR)/8_eco_last.log $(DETAIL_OPENROAD) flow/bizerte_vjr/eco_last.tcl

# Fill, final netlist and DEF
$(BVJR)/9_final.inputs: $(BVJR)/8_eco_last.odb FORCE
	@$(STAMP) $@ $(BVJR)/8_eco_last.odb flow/bizerte_vjr/finish.tcl flow/lib/port_groups.tcl constraints/bizerte_vjr_func.sdc $(BVJR_COMMON)

$(BVJR)/9_final.odb $(BVJR)/9_final.v $(BVJR)/9_final.def &: $(BVJR)/9_final.inputs
	$(RUN_STAGE) final $(BVJR)/9_final.log $(DETAIL_OPENROAD) flow/bizerte_vjr/finish.tcl

# KLayout reads the LEF paths of the technology file from the DEF's folder, so the file is
# written for the build folder. The fake SRAMs have no layout in the kit and stay empty cells.
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(ASAP7)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call klayout_tech,FOLDER) and $(call stream_gds,FOLDER): the technology file and the GDS
# of the final DEF in a folder. KLayout takes the format from the file's suffix, so the
# partial file ends in .gds too. The stream writer puts the time into the library and cell
# headers, so the GDS is written again with zero time stamps, which makes a rebuild give the
# same file.
define klayout_tech
mkdir -p $(1)
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $(1)/9_klayout.lyt \
  --lef-files $(GDS_LEFS) --reference-dir $(1)
endef

define stream_gds
GDS_ALLOW_EMPTY='fake.*' $(RUN_STAGE) gds $(1)/9_gds.log klayout -zz -rd design_name=bizerte_vjr \
  -rd in_def=$(1)/9_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= \
  -rd tech_file=$(1)/9_klayout.lyt -rd out_file=$(1)/9_final.tmp.gds -r $(FLOW_HOME)/util/def2stream.py
klayout -zz -rd in_file=$(1)/9_final.tmp.gds -rd out_file=$(1)/9_final.untimed.gds -r flow/lib/gds_untimed.py
mv $(1)/9_final.untimed.gds $(1)/9_final.gds
rm $(1)/9_final.tmp.gds
endef

$(BVJR)/9_klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	$(call klayout_tech,$(BVJR))

$(BVJR)/9_final.gds: $(BVJR)/9_final.def $(BVJR)/9_klayout.lyt flow/lib/gds_untimed.py
	$(call stream_gds,$(BVJR))

# Pictures of the final block: cells by unit from the database, routing layers from the GDS
bvjr-picture: $(BVJR)/9_final.png $(BVJR)/9_final_routing.png

$(BVJR)/9_final.png: $(BVJR)/9_final.odb flow/lib/cell_boxes.tcl flow/lib/boxes.tcl flow/lib/units.tcl flow/lib/picture.py $(BVJR_COMMON)
	ODB=$< BOXES=$(BVJR)/9_final_boxes.txt $(RUN_STAGE) cell_boxes $(BVJR)/9_cell_boxes.log $(ROUTE_OPENROAD) flow/lib/cell_boxes.tcl
	BOXES=$(BVJR)/9_final_boxes.txt PNG=$@ $(RUN_STAGE) picture $(BVJR)/9_picture.log klayout -zz -r flow/lib/picture.py

$(BVJR)/9_final_routing.png: $(BVJR)/9_final.gds flow/lib/layout_picture.py
	GDS=$< LYP=$(ASAP7)/KLayout/asap7.lyp MACRO_LEFS="$(filter $(ASAP7)/lef/fake%,$(GDS_LEFS))" PNG=$@ \
	  $(RUN_STAGE) routing_picture $(BVJR)/9_routing_picture.log klayout -zz -r flow/lib/layout_picture.py
