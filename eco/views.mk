# Hand-off views of revisions A0 and A1, included from the top Makefile after eco/eco.mk
#
# Each corner and mode is written in an openroad session of its own. The slow corner's
# sessions also write the abstract LEF, the netlist and each mode's SDC.

VIEW_CORNERS ?= ss tt ff
VIEW_MODES ?= func shift
VIEWS_THREADS ?= 1
VIEWS_OPENROAD := env FLOW_THREADS=$(VIEWS_THREADS) openroad -no_init -threads $(VIEWS_THREADS) -exit

.PHONY: a0-views a1-views

# One timing model: revision's build folder, corner, mode
define view_rule
$(1)/views/bizerte_vjr_$(3)_$(2).lib: $(1)/9_final.odb scripts/write_views.tcl constraints/bizerte_vjr_$(3).sdc
	mkdir -p $(1)/views
	VIEWS_ODB=$(1)/9_final.odb VIEWS_DIR=$(1)/views VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_SPEF=$(1)/9_final.spef \
	  $(RUN_STAGE) views_$(3)_$(2) $(1)/views/$(3)_$(2).log $(VIEWS_OPENROAD) scripts/write_views.tcl
endef

$(foreach build,$(BVJR_A0) $(BVJR_A1),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(eval $(call view_rule,$(build),$(corner),$(mode))))))

a0-views: $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(BVJR_A0)/views/bizerte_vjr_$(mode)_$(corner).lib))
a1-views: $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(BVJR_A1)/views/bizerte_vjr_$(mode)_$(corner).lib))

# Integration figures and hand-off folders
# The figures (die, pins by edge, straps) are read from each revision's final database; the
# hand-off folder gathers the netlist, layout, parasitics, views, spare map, sign-off
# configuration and integration notes with their checksums (scripts/handoff.sh).
HANDOFF ?= build/handoff

$(BVJR_A0)/integration_figures.txt $(BVJR_A1)/integration_figures.txt: %/integration_figures.txt: %/9_final.odb scripts/integration_figures.tcl
	FIGURES_ODB=$< FIGURES_FILE=$@ $(VIEWS_OPENROAD) scripts/integration_figures.tcl

.PHONY: a0-handoff a1-handoff
a0-handoff: a0-views $(BVJR_A1)/spare_map_a0.tsv $(BVJR_A0)/integration_figures.txt $(BVJR_A0)/9_final.gds
	scripts/handoff.sh a0 $(BVJR_A0) $(HANDOFF)/a0 $(BVJR_A1)/spare_map_a0.tsv $(BVJR_A0)/integration_figures.txt

a1-handoff: a1-views $(BVJR_A1)/spare_map_a1.tsv $(BVJR_A1)/integration_figures.txt $(BVJR_A1)/9_final.gds
	scripts/handoff.sh a1 $(BVJR_A1) $(HANDOFF)/a1 $(BVJR_A1)/spare_map_a1.tsv $(BVJR_A1)/integration_figures.txt
