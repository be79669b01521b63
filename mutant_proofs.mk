# Proofs of mutant survivors

MUTANT_PROOFS := build/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-bad

# every proof and bounded check that the testbench notes cite
mutant-proofs:
	python3 formal/mutant_proofs.py run $(MUTANT_PROOFS) formal/mutants/survivors.json

# The same check on a mutant that the testbench catches must fail with a trace.
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)/bad
	@if python3 formal/mutant_proofs.py run $(MUTANT_PROOFS)/bad tests/cases/mutant_proofs_bad.json \
	    > $(MUTANT_PROOFS)/bad/run.log 2>&1; then \
	  echo "mutant-proofs-bad: the check passed an observable mutant"; exit 1; \
	elif grep -q ": FAIL (" $(MUTANT_PROOFS)/bad/run.log; then \
	  grep ": FAIL (" $(MUTANT_PROOFS)/bad/run.log; echo "mutant-proofs-bad: failed as expected"; \
	else \
	  tail -5 $(MUTANT_PROOFS)/bad/run.log; echo "mutant-proofs-bad: the check did not run to its verdict"; exit 1; \
	fi
