# Formal checks of surviving mutants, included from the top Makefile
#
# FORMAL_MUTANTS names the folder where 'make mutants' leaves the tool's netlist and
# mutants.csv; a missing one fails the proof.

FORMAL_MUTANTS ?= build/signoff/mutants/mutants
FORMAL_WORK ?= build/formal

.PHONY: mutant-proof mutant-proof-bad-case

mutant-proof:
	tests/formal/mutant24_equiv.sh -m $(FORMAL_MUTANTS) -w $(FORMAL_WORK)/mutant24

# Bit 7 held in place of bit 6 must give a difference, exit status 1; a pass or no verdict fails
mutant-proof-bad-case:
	log=$(FORMAL_WORK)/mutant24_bad7.log; mkdir -p $(FORMAL_WORK); \
	tests/formal/mutant24_equiv.sh -m $(FORMAL_MUTANTS) -w $(FORMAL_WORK)/mutant24_bad7 -b 7 > $$log 2>&1; status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && tail -1 $$log | grep -q '^FAIL mutant 24 with bit 7 held instead (bad case): differs'; then \
	  echo "PASS mutant-proof bad case: the proof refused bit 7 held at 0"; \
	else echo "FAIL mutant-proof bad case: exit status $$status, not a difference found, see $$log"; exit 1; fi
