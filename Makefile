# Bizerte-VJR: RTL checks, models, the physical flow and sign-off
#
# make test      what CI runs: lock, design and bench (mutants and the proof of survivor 24
#                too), the credit unit's equivalence proofs, the flow through placement, the
#                floorplan and scan check with its bad inputs, and the early sign-off of the
#                placed database
# make model     the Murphi models (needs the rumur package; outside CI)
# make signoff   the whole sign-off run of both revisions (hours): A0's flow to GDS and A1's
#                metal-only ECO on A0's final database, then for each the sign-off command and
#                the project's own checks on its final database, A0's global-route gate and
#                A1's gate count and GDS comparison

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

# Sign-off of both revisions' final layouts. A0: the sign-off command, the project's own checks
# and the global-route gate. A1, built by eco/eco.mk on A0's final database: the sign-off
# command on its configuration, the same checks on its final database and a1-checks. Each
# part runs whatever the others give, and the target fails if any does; if A1 can't be built,
# its parts are reported as failed.
FINAL_ODB := $(BVJR)/9_final.odb
A1_FINAL_ODB := $(BVJR_A1)/9_final.odb

# A1's checks read its own database, parasitics, configuration and patched RTL; the scan chains
# are A0's, since A1 changes no flop
A1_CHECK_VARS = CHECK_ODB=$(A1_FINAL_ODB) CHECK_WORK=build/checks/final_a1 \
  CHECK_SPEF="$(foreach corner,ss tt ff,$(corner)=$(BVJR_A1)/9_final.spef)" \
  CHECK_CONFIG=signoff/bizerte_vjr_a1.toml CHECK_DESIGN=$(BVJR_A1)/design.json \
  CHECK_CHAINS=$(BVJR_A0)/scan_chains.txt

# A1's ECO route repeats exactly only at a fixed thread count, so this run pins the counts of
# A1's run; ECO_THREADS=N and ECO_ROUTE_THREADS=N on the command line take their place.
signoff: ECO_THREADS = 4
signoff: ECO_ROUTE_THREADS = 8
A1_THREAD_VARS = ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS)

# A stage gate stops a trial; in this run each stage goes on and the gate's misses are
# reported at the end, and fail the target.
# Sub-makes that check the same stamps must not run at once (flow/lib/stamp.sh writes one
# STAMP.new a stage), so the builds of A1 and its sign-off command's make run one after
# another. Beside them run what builds nothing and touches no stamp: A0's sign-off command
# (it reads A0's final files and writes its own folder and the runs table) and the project's
# checks (phony targets on a named database, each in a folder of its own). A0's command and
# checks run beside A1's build, and A1's checks beside A1's sign-off command; the thread counts
# keep each pair within the machine's cores (A0 5 and 2 beside A1's route on 8), and each
# log is printed when its part ends. A1's sign-off command follows A0's, since both write the
# runs table.
A0_SIGNOFF_THREADS ?= 5
A0_CHECKS = $(MAKE) -k checks CHECK_ODB=$(FINAL_ODB) CHECK_WORK=build/checks/final \
  CHECK_SPEF="$(foreach corner,ss tt ff,$(corner)=$(BVJR)/9_final.spef)"
signoff: export BVJR_GATES = report
signoff: bvjr-final
	failed=""; \
	mkdir -p build/signoff build/checks; \
	signoff run $(CONFIG) --out build/signoff/bizerte_vjr -j $(A0_SIGNOFF_THREADS) --record \
	  > build/signoff/bizerte_vjr.log 2>&1 & a0_signoff=$$!; \
	$(A0_CHECKS) > build/checks/final.log 2>&1 & a0_checks=$$!; \
	a1_built=no; \
	if [ ! -f $(FINAL_ODB) ]; then \
	  echo "FAIL a1-build: no A0 final database $(FINAL_ODB) to make A1 from"; \
	elif $(MAKE) a1-rtl a1-spares a1-eco a1-gds $(A1_THREAD_VARS); then \
	  a1_built=yes; \
	else \
	  echo "FAIL a1-build: A1's RTL, ECO or GDS could not be made"; \
	fi; \
	wait $$a0_signoff || failed="$$failed a0-signoff"; \
	echo "A0 sign-off command (build/signoff/bizerte_vjr.log):"; cat build/signoff/bizerte_vjr.log; \
	wait $$a0_checks || failed="$$failed a0-checks"; \
	echo "A0 checks (build/checks/final.log):"; cat build/checks/final.log; \
	if ! grep -qx PASS $(BVJR)/7_grt_gate.txt; then \
	  echo "global-route gate:"; cat $(BVJR)/7_grt_gate.txt; failed="$$failed a0-grt-gate"; \
	fi; \
	if [ $$a1_built = yes ]; then \
	  $(MAKE) -k checks $(A1_CHECK_VARS) > build/checks/final_a1.log 2>&1 & a1_checks=$$!; \
	  $(MAKE) a1-signoff $(A1_THREAD_VARS) || failed="$$failed a1-signoff"; \
	  wait $$a1_checks || failed="$$failed a1-own-checks"; \
	  echo "A1 checks (build/checks/final_a1.log):"; cat build/checks/final_a1.log; \
	  $(MAKE) -k a1-checks $(A1_THREAD_VARS) || failed="$$failed a1-checks"; \
	else \
	  for part in a1-signoff a1-own-checks a1-checks; do echo "FAIL $$part: not run, A1 was not built"; done; \
	  failed="$$failed a1-build a1-signoff a1-own-checks a1-checks"; \
	fi; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff: A0 and A1"

clean:
	rm -rf build/*
