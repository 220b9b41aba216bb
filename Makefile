# Bizerte-VJR: RTL checks, models, the physical flow and sign-off
#
# make test      what CI runs: lock, design and bench (mutants and the proof of survivor 24
#                too), the credit unit's equivalence proofs, the flow through placement, the
#                floorplan and scan check with its bad inputs, and the early sign-off of the
#                placed database
# make model     the Murphi models (needs the rumur package; outside CI)
# make signoff   the whole sign-off run (hours)

SHELL := /bin/bash
SIGNOFF_THREADS ?= 8
CONFIG := signoff/bizerte_vjr.toml

include flow/flow.mk
include flow/route.mk
include eco/eco.mk
include eco/views.mk
include scripts/checks.mk
include tests/unit/unit.mk
include tests/formal/formal.mk

.PHONY: test bench mutants mutants-ci model signoff clean checks-ci check-cases

# The bench and mutants run beside the flow, on fewer threads, so that CI waits mainly for
# global placement
TEST_JOBS ?= 4
TEST_SIGNOFF_THREADS ?= 3

test:
	$(MAKE) -j $(TEST_JOBS) --output-sync=target SIGNOFF_THREADS=$(TEST_SIGNOFF_THREADS) \
	  bvjr-ci bench mutants-ci unit-tests checks-ci credit-proof credit-proof-bad-case

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/bench -j $(SIGNOFF_THREADS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

# The proof of survivor 24 reads the mutants' netlist, so in CI it follows them while
# placement still runs
mutants-ci: mutants
	$(MAKE) mutant-proof mutant-proof-bad-case

# The project's own checks on the placed database (the skew check waits for a clock tree)
checks-ci: bvjr-place
	$(MAKE) check-spares check-vt check-timed check-ir-model check-xprop check-scan

# Every bad input under tests/cases must be refused by its check (about 15 minutes)
check-cases: bvjr-check-cases check-cases-own unit-bad-cases

model:
	bash model/run.sh

# Sign-off of the final layout, then the project's own checks on it; both run whatever the
# other gives, and the target fails if either does
FINAL_ODB := $(BVJR)/9_final.odb

# A stage gate stops a trial; in this run each stage goes on and the gate's misses are
# reported at the end, and fail the target.
signoff: export BVJR_GATES = report
signoff: bvjr-final
	status=0; \
	signoff run $(CONFIG) --out build/signoff/bizerte_vjr -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) -k checks CHECK_ODB=$(FINAL_ODB) CHECK_WORK=build/checks/final \
	  CHECK_SPEF="$(foreach corner,ss tt ff,$(corner)=$(BVJR)/9_final.spef)" || status=1; \
	if ! grep -qx PASS $(BVJR)/7_grt_gate.txt; then \
	  echo "global-route gate:"; cat $(BVJR)/7_grt_gate.txt; status=1; \
	fi; \
	exit $$status

clean:
	rm -rf build/*
