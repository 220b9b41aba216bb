# Revision A1, included from the top Makefile after flow/route.mk

BVJR_A0 ?= $(BVJR)
BVJR_A1 ?= $(BVJR)_a1
# A0's RTL is rtl/ as it stands, or, once rtl/ has moved on, the commit that A0_REV names
A0_REV ?=
ECO_THREADS ?= 2
ECO_ROUTE_THREADS ?= 4
# Empty: the change's detailed route runs the router's whole schedule. A rehearsal on a
# database that is not clean caps its rounds.
ECO_ROUTE_END_ITER ?=
ECO_OPENROAD := env FLOW_THREADS=$(ECO_THREADS) openroad -no_init -threads $(ECO_THREADS) -exit
# A0's parasitics per corner for the spare choice; the kit has one set of extraction rules,
# so A0's final stage writes one SPEF for both
A0_SPEF ?= ss=$(BVJR_A0)/9_final.spef ff=$(BVJR_A0)/9_final.spef
A1_SIGNOFF := signoff run signoff/bizerte_vjr_a1.toml -D a0=$(BVJR_A0) -D a1=$(BVJR_A1)

.PHONY: a1-rtl a1-bench a1-synth a1-match a1-spares a1-eco a1-gds a1-spare-map a1-gate-count a1-compare-gds a1-checks a1-signoff

a1-rtl: $(BVJR_A1)/design.json
a1-synth: $(BVJR_A1)/1_synth.v
a1-spares: $(BVJR_A1)/spare_slack.tsv
a1-eco: $(BVJR_A1)/9_final.odb
a1-gds: $(BVJR_A1)/9_final.gds
a1-spare-map: $(BVJR_A1)/spare_map_a0.tsv $(BVJR_A1)/spare_map_a1.tsv
a1-checks: a1-gate-count a1-compare-gds

# Patched RTL
# The patch goes to a copy, so rtl/ and the A0 flow keep A0.
$(BVJR_A1)/design.json: design.json eco/a1_rtl.patch eco/design_a1.py $(wildcard rtl/*.sv rtl/models/*.sv)
	rm -rf $(BVJR_A1)/rtl
	mkdir -p $(BVJR_A1)
ifeq ($(A0_REV),)
	cp -r rtl $(BVJR_A1)/rtl
	cp design.json $(BVJR_A1)/design_a0.json
else
	git archive $(A0_REV) rtl | tar -x -C $(BVJR_A1)
	git show $(A0_REV):design.json > $(BVJR_A1)/design_a0.json
endif
	patch -p1 -F0 --no-backup-if-mismatch -d $(BVJR_A1) < eco/a1_rtl.patch
	python3 eco/design_a1.py design.json $(BVJR_A1) $@ $(BVJR_A1)/design_a0.json

# Bench on the patched RTL, every run with +rev=a1
a1-bench: $(BVJR_A1)/design.json
	$(A1_SIGNOFF) --only design,bench --out $(BVJR_A1)/signoff/bench -j $(ECO_THREADS)

# Synthesis, against which the A1 netlist is proved
$(BVJR_A1)/1_synth.v: $(BVJR_A1)/design.json flow/lib/synth.tcl flow/bizerte_vjr/setup.tcl
	BVJR_RTL="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)" \
	  BVJR_SYNTH_DIR=$(BVJR_A1) $(RUN_STAGE) synth $(BVJR_A1)/1_synth.log yosys -c flow/lib/synth.tcl

# Both changes matched on A0's synthesized netlist, and the credit change proved by simulation
a1-match: $(BVJR_A0)/1_synth.v eco/a1_eco.tcl
	ECO_NETLIST=$< $(ECO_OPENROAD) eco/a1_eco.tcl

# Spare candidates with their estimated slack, and the choice
$(BVJR_A1)/spare_slack.tsv: $(BVJR_A0)/9_final.odb eco/a1_eco.tcl
	mkdir -p $(BVJR_A1)
	ECO_DRY_RUN=1 ECO_START=$< ECO_SPEF="$(A0_SPEF)" ECO_SPARES=$@ \
	  $(RUN_STAGE) eco_spares $(BVJR_A1)/9_eco_spares.log $(ECO_OPENROAD) eco/a1_eco.tcl

# Metal-only change
$(BVJR_A1)/9_final.odb $(BVJR_A1)/9_final.v $(BVJR_A1)/9_final.def &: $(BVJR_A0)/9_final.odb $(BVJR_A1)/spare_slack.tsv eco/a1_eco.tcl \
  flow/lib/eco.tcl
	mkdir -p $(BVJR_A1)
	ECO_START=$(BVJR_A0)/9_final.odb ECO_OUT=$(BVJR_A1) ECO_SPARES=$(BVJR_A1)/spare_slack.tsv \
	  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) \
	  $(RUN_STAGE) eco $(BVJR_A1)/9_eco.log $(ECO_OPENROAD) eco/a1_eco.tcl

# GDS
# KLayout reads the technology file's LEF paths from the DEF's folder, so A1 has its own.
$(BVJR_A1)/9_klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	$(call klayout_tech,$(BVJR_A1))

$(BVJR_A1)/9_final.gds: $(BVJR_A1)/9_final.def $(BVJR_A1)/9_klayout.lyt flow/lib/gds_untimed.py
	$(call stream_gds,$(BVJR_A1))

# Spare maps and gate count
$(BVJR_A1)/spare_map_a0.tsv: $(BVJR_A0)/9_final.odb scripts/spare_map.tcl
	mkdir -p $(BVJR_A1)
	MAP_ODB=$< MAP_FILE=$@ $(ECO_OPENROAD) scripts/spare_map.tcl

$(BVJR_A1)/spare_map_a1.tsv: $(BVJR_A1)/9_final.odb scripts/spare_map.tcl
	MAP_ODB=$< MAP_FILE=$@ $(ECO_OPENROAD) scripts/spare_map.tcl

a1-gate-count: $(BVJR_A1)/spare_map_a0.tsv $(BVJR_A1)/spare_map_a1.tsv
	python3 scripts/eco_gate_count.py --base $(BVJR_A1)/spare_map_a0.tsv --changes a1_credit,a1_dlp $(BVJR_A1)/spare_map_a1.tsv

# GDS comparison
a1-compare-gds: $(BVJR_A0)/9_final.gds $(BVJR_A1)/9_final.gds
	$(PYTHON_EXE) scripts/compare_gds.py $^

a1-signoff: $(BVJR_A1)/1_synth.v $(BVJR_A1)/9_final.gds
	$(A1_SIGNOFF) --out $(BVJR_A1)/signoff/all -j $(SIGNOFF_THREADS) --record
