# The project's own checks of targets that sign-off doesn't measure, included from the top Makefile
#
# Each target judges the database that CHECK_ODB names and builds nothing, so a missing
# database fails it. check-skew needs one with a clock tree.

BVJR ?= build/bizerte_vjr
CHECK_ODB ?= $(BVJR)/5_place.odb
CHECK_CHAINS ?= $(BVJR)/scan_chains.txt
CHECK_CONFIG ?= signoff/bizerte_vjr.toml
CHECK_FEEDS ?= signoff/bizerte_vjr.feeds.toml
# Design description whose RTL the four-state reset simulation reads
CHECK_DESIGN ?= design.json
CHECK_WORK ?= build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD := FLOW_THREADS=$(CHECK_THREADS) openroad -no_init -threads $(CHECK_THREADS) -exit

# CHECK_SPEF gives the extracted parasitics per corner ("ss=FILE tt=FILE ff=FILE") to the skew
# and clock slew checks, which otherwise estimate them from the placement.

.PHONY: checks check-spares check-vt check-timed check-skew check-clock-slew check-ir-model check-scan check-xprop check-cases-own ir-feeds

checks: check-spares check-vt check-timed check-skew check-clock-slew check-ir-model check-scan check-xprop

check-spares:
	CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_spares.tcl

check-vt:
	CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_vt.tcl

check-timed:
	CHECK_ODB=$(CHECK_ODB) CHECK_WORK=$(CHECK_WORK)/timed $(CHECK_OPENROAD) scripts/check_timed.tcl

check-skew:
	CHECK_ODB=$(CHECK_ODB) CHECK_WORK=$(CHECK_WORK)/skew $(if $(CHECK_SPEF),CHECK_SPEF="$(CHECK_SPEF)") \
	  $(CHECK_OPENROAD) scripts/check_skew.tcl

check-clock-slew:
	CHECK_ODB=$(CHECK_ODB) CHECK_WORK=$(CHECK_WORK)/clock_slew $(if $(CHECK_SPEF),CHECK_SPEF="$(CHECK_SPEF)") \
	  $(CHECK_OPENROAD) scripts/check_clock_slew.tcl

check-ir-model:
	CHECK_ODB=$(CHECK_ODB) CHECK_CONFIG=$(CHECK_CONFIG) FEEDS_FILE=$(CHECK_FEEDS) $(CHECK_OPENROAD) -python scripts/check_ir_model.py

check-scan:
	scripts/scan_shift_sim.sh $(CHECK_ODB) $(CHECK_CHAINS) $(CHECK_WORK)/scan

check-xprop:
	XPROP_DESIGN=$(CHECK_DESIGN) scripts/xprop_sim.sh $(CHECK_WORK)/xprop

# Every bad input must be refused by its check
check-cases-own:
	CASES_WORK=$(CHECK_WORK)/cases CHECK_THREADS=$(CHECK_THREADS) tests/cases/run_own_check_cases.sh $(CHECK_ODB)

# Writes the feed points of the IR drop analysis afresh; the check's verdict is printed but
# only a missing file fails here
ir-feeds:
	echo '# placeholder while the feed points are generated' > $(CHECK_FEEDS); CHECK_ODB=$(CHECK_ODB) CHECK_CONFIG=$(CHECK_CONFIG) FEEDS_WRITE=1 FEEDS_FILE=$(CHECK_FEEDS) $(CHECK_OPENROAD) -python scripts/check_ir_model.py; test -s $(CHECK_FEEDS)
