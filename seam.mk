# cpe_pair seam check

SEAM := build/seam
SEAM_GDS ?= $(PAIR)/final_filled.gds
SEAM_CLIPS := south halo north

.PHONY: check-seam check-seam-bad

# run the kit's main deck and extra rules flat on clips across the seam of the filled pair
# Sign-off's DRC of the pair sees each copy as a black box without its fill, so the fill of both copies and of
# the pair's margin meets only here. Each clip takes under half a minute.
check-seam: pair-fill
	@mkdir -p $(SEAM)
	@failed=""; for clip in $(SEAM_CLIPS); do \
	  log=$(SEAM)/$$clip.log; \
	  echo "check-seam: clip $$clip of $(SEAM_GDS), log in $$log"; \
	  { python3 scripts/checks/seam_clip.py cut $(SEAM_GDS) --clip $$clip --out $(SEAM)/$$clip && \
	    python3 scripts/checks/seam_clip.py drc $(SEAM)/$$clip; } > $$log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FIGURE)" $$log | head -60; echo "check-seam: $$(grep -c "^CUT" $$log) rules fired on the cut edges alone, listed in $$log"; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS seam_clip:" $$log; then failed="$$failed $$clip"; fi; \
	done; \
	$(call verdict,check-seam)

# Fill that runs to the edges of both copies must fail on TM1Fil.b and M2Fil.b at the seam: in the south clip,
# the west copy's TopMetal1 and Metal2 fill next to the seam is moved to 0.1 um from it and mirrored into the
# east copy.
check-seam-bad: pair-fill
	@mkdir -p $(SEAM)_bad
	@python3 scripts/checks/seam_clip.py cut $(SEAM_GDS) --clip south --out $(SEAM)_bad > $(SEAM)_bad/cut.log 2>&1 \
	  || { tail -3 $(SEAM)_bad/cut.log; echo "$@: the clip was not cut"; exit 1; }
	python3 tests/cases/check_seam_bad.py $(SEAM)_bad $(SEAM)_bad/moved.gds
	@python3 scripts/checks/seam_clip.py drc $(SEAM)_bad --gds $(SEAM)_bad/moved.gds --name moved > $(SEAM)_bad/moved.log 2>&1; \
	for rule in TM1Fil.b M2Fil.b; do \
	  grep -q "^FAIL $$rule at" $(SEAM)_bad/moved.log || { tail -8 $(SEAM)_bad/moved.log; echo "$@: no $$rule marker"; exit 1; }; \
	done; \
	$(call expect_fail,$(SEAM)_bad/moved.log,FAIL seam_clip:)
