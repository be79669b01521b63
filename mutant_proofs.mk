# Proofs of mutant survivors

MUTANT_PROOFS := build/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-bad

# every proof and bounded check that the testbench notes cite
mutant-proofs:
	python3 formal/mutant_proofs.py run $(MUTANT_PROOFS) formal/mutants/survivors.json

# The same check on a mutant that the testbench catches, and the halo rules on a sequencer that breaks
# them, must each fail with a trace.
MUTANT_PROOFS_BAD := tests/cases/mutant_proofs_bad.json

mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)/bad
	@entries=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))))' $(MUTANT_PROOFS_BAD)); \
	if python3 formal/mutant_proofs.py run $(MUTANT_PROOFS)/bad $(MUTANT_PROOFS_BAD) \
	    > $(MUTANT_PROOFS)/bad/run.log 2>&1; then \
	  echo "mutant-proofs-bad: the check passed every bad input"; exit 1; \
	elif [ "$$(grep -c ': FAIL (' $(MUTANT_PROOFS)/bad/run.log)" = "$$entries" ]; then \
	  grep ": FAIL (" $(MUTANT_PROOFS)/bad/run.log; echo "mutant-proofs-bad: all $$entries failed as expected"; \
	else \
	  grep "^mutant-proofs: " $(MUTANT_PROOFS)/bad/run.log | tail -5; \
	  echo "mutant-proofs-bad: a bad input passed or did not run to its verdict"; exit 1; \
	fi
