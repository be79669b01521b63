# Seam check of the pair

SEAM := $(LEVEL_BUILD)/seam
SEAM_GDS ?= $(PAIR)/final_filled.gds
SEAM_CLIP := python3 scripts/checks/seam_clip.py

.PHONY: check-seam check-seam-bad

# run the kit's main deck and extra rules flat on clips that cover the whole seam of the filled pair
# Sign-off's DRC of the pair sees each copy as a black box without its fill, so the fill of both copies and of
# the pair's margin meets only here. The eight clips of cpe_pair take three to four minutes in all.
check-seam: pair-fill
	@rm -rf $(SEAM); mkdir -p $(SEAM)
	@start=$$(date +%s); failed=""; \
	echo "check-seam: cutting the clips of $(SEAM_GDS), log in $(SEAM)/cut.log"; \
	if $(SEAM_CLIP) cut $(SEAM_GDS) --out $(SEAM) > $(SEAM)/cut.log 2>&1 && [ -s $(SEAM)/clips.txt ]; then \
	  grep -E "^seam_clip: (die|clip)" $(SEAM)/cut.log; \
	else grep -E "^FAIL" $(SEAM)/cut.log; tail -3 $(SEAM)/cut.log; failed=cut; fi; \
	for clip in $$(cat $(SEAM)/clips.txt 2>/dev/null); do \
	  log=$(SEAM)/$$clip.log; \
	  echo "check-seam: clip $$clip, log in $$log"; \
	  $(SEAM_CLIP) drc $(SEAM)/$$clip > $$log 2>&1; status=$$?; \
	  grep -E "^(seam_clip: $$clip: a |PASS|FAIL|FIGURE seam_$${clip}_(markers|outside|cut|end|seconds))" $$log | head -60; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS seam_clip:" $$log; then failed="$$failed $$clip"; fi; \
	done; \
	echo "FIGURE seam_seconds $$(( $$(date +%s) - start ))"; \
	$(call verdict,check-seam)

# Two faults must fail. In clip 01, the west copy's TopMetal1 and Metal2 fill next to the seam is moved to 0.1 um
# from it and mirrored into the east copy, as fill that ran to the edges of both copies would lie, and must fail
# on TM1Fil.b and M2Fil.b. A Metal2 fill square narrower than M2Fil.a1 within 1 um of the top edge of clip 01
# lies outside that clip's core and must fail in clip 02.
check-seam-bad: pair-fill
	@rm -rf $(SEAM)_bad; mkdir -p $(SEAM)_bad
	@$(SEAM_CLIP) cut $(SEAM_GDS) --clip 01 02 --out $(SEAM)_bad > $(SEAM)_bad/cut.log 2>&1 \
	  || { tail -3 $(SEAM)_bad/cut.log; echo "$@: the clips were not cut"; exit 1; }

	python3 tests/cases/check_seam_bad.py $(SEAM)_bad/01 $(SEAM)_bad/01/moved.gds
	@$(SEAM_CLIP) drc $(SEAM)_bad/01 --gds $(SEAM)_bad/01/moved.gds --name moved > $(SEAM)_bad/moved.log 2>&1; \
	for rule in TM1Fil.b M2Fil.b; do \
	  grep -q "^FAIL $$rule at" $(SEAM)_bad/moved.log || { tail -8 $(SEAM)_bad/moved.log; echo "$@: no $$rule marker"; exit 1; }; \
	done; \
	grep -q "^FAIL seam_clip:" $(SEAM)_bad/moved.log || { tail -8 $(SEAM)_bad/moved.log; echo "$@: the moved fill passed"; exit 1; }; \
	grep "^FAIL seam_clip:" $(SEAM)_bad/moved.log

	python3 tests/cases/check_seam_edge_bad.py $(SEAM)_bad 01 02
	@for clip in 01 02; do \
	  $(SEAM_CLIP) drc $(SEAM)_bad/$$clip --gds $(SEAM)_bad/$$clip/edge.gds --name edge > $(SEAM)_bad/edge_$$clip.log 2>&1; \
	done; \
	place="$$(cat $(SEAM)_bad/edge_place.txt)"; \
	grep -qF "M2Fil.a1 $$place 02" $(SEAM)_bad/01/edge_outside.txt \
	  || { tail -8 $(SEAM)_bad/edge_01.log; echo "$@: clip 01 does not leave the square at $$place to clip 02"; exit 1; }; \
	grep "^OUTSIDE M2Fil.a1" $(SEAM)_bad/edge_01.log; \
	grep -qxF "FAIL M2Fil.a1 at $$place" $(SEAM)_bad/edge_02.log \
	  || { tail -8 $(SEAM)_bad/edge_02.log; echo "$@: clip 02 has no M2Fil.a1 marker at $$place"; exit 1; }; \
	$(call expect_fail,$(SEAM)_bad/edge_02.log,FAIL seam_clip:)
