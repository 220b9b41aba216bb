# Formal checks, included from the top Makefile
#
# FORMAL_MUTANTS names the folder where 'make mutants' leaves the tool's netlist and
# mutants.csv; a missing one fails the proof. CREDIT_REF is the commit whose credit unit
# tests the count register itself.

FORMAL_MUTANTS ?= build/signoff/mutants/mutants
FORMAL_WORK ?= build/formal
CREDIT_REF ?= 6937c7f

.PHONY: mutant-proof mutant-proof-bad-case credit-proof credit-proof-bad-case

mutant-proof:
	tests/formal/read_row_mutant_equiv.sh -m $(FORMAL_MUTANTS) -w $(FORMAL_WORK)/read_row_mutant

# Bit 7 held in place of bit 6 must give a difference, exit status 1; a pass or no verdict fails
mutant-proof-bad-case:
	log=$(FORMAL_WORK)/read_row_mutant_bad7.log; mkdir -p $(FORMAL_WORK); \
	tests/formal/read_row_mutant_equiv.sh -m $(FORMAL_MUTANTS) -w $(FORMAL_WORK)/read_row_mutant_bad7 -b 7 > $$log 2>&1; status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && tail -1 $$log | grep -q '^FAIL read-row mutant with bit 7 held instead (bad case): differs'; then \
	  echo "PASS mutant-proof bad case: the proof refused bit 7 held at 0"; \
	else echo "FAIL mutant-proof bad case: exit status $$status, not a difference found, see $$log"; exit 1; fi

# Credit unit against its reference RTL, in A0 and with the A1 patch on both sides
credit-proof:
	status=0; \
	for revision in a0 a1; do \
	  tests/formal/credit_equiv.sh -r $$revision -c $(CREDIT_REF) -w $(FORMAL_WORK)/credit_$$revision || status=1; \
	done; \
	exit $$status

# The select swapped must give a difference, exit status 1, in both revisions; a pass or no
# verdict fails
credit-proof-bad-case:
	status=0; mkdir -p $(FORMAL_WORK); \
	for revision in a0 a1; do \
	  log=$(FORMAL_WORK)/credit_$${revision}_bad.log; \
	  tests/formal/credit_equiv.sh -r $$revision -c $(CREDIT_REF) -w $(FORMAL_WORK)/credit_$${revision}_bad -b > $$log 2>&1; result=$$?; \
	  cat $$log; \
	  if [ $$result -eq 1 ] && tail -1 $$log | grep -q "^FAIL credit $$revision with the select swapped (bad case): credit_ok differs"; then \
	    echo "PASS credit-proof bad case $$revision: the proof refused the swapped select"; \
	  else echo "FAIL credit-proof bad case $$revision: exit status $$result, not a difference found, see $$log"; status=1; fi; \
	done; \
	exit $$status
