# Release sources: the frozen RTL, testbench and model with the patches in eco/ applied to a copy

ECO_PATCHES := eco/counter_clear.patch eco/threshold_presented.patch
ECO_COPIED := rtl tb model tests designs design.json
ECO_COPIED_FILES := $(shell find rtl tb model tests designs -type f) design.json

.PHONY: eco-copy eco-bench

eco-copy: $(ECO_SRC)/design.json

# Copy the frozen sources and apply the patches in order
# A hunk that does not apply exactly stops the build, and no reject file is kept.
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_COPIED_FILES) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "== applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)

# Stamp of the copy's RTL, rewritten only when its content changes, so that a patch that
# changes the bench alone leaves the synthesis and layout in place
$(ECO_DIR)/rtl.sha: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && find rtl -type f | sort | xargs sha256sum > ../rtl.sha.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Run the patched copy's testbench through the sign-off command
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/apus_edm.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# Write the last patch again from an edited copy
# Edit the sources under $(ECO_SRC) (its design file aside), then run this target. The
# frozen sources with the earlier patches are the base.
.PHONY: eco-diff
eco-diff:
	test -f $(ECO_SRC)/design.json
	rm -rf $(ECO_DIR)/diff && mkdir -p $(ECO_DIR)/diff/a $(ECO_DIR)/diff/b
	cp -r $(filter-out design.json,$(ECO_COPIED)) $(ECO_DIR)/diff/a/
	for patch in $(filter-out $(lastword $(ECO_PATCHES)),$(ECO_PATCHES)); do \
	  patch -p1 -d $(ECO_DIR)/diff/a --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	cd $(ECO_SRC) && cp -r $(filter-out design.json,$(ECO_COPIED)) ../diff/b/
	cd $(ECO_DIR)/diff && { diff -ruN a b || test $$? -eq 1; } \
	  | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/; /^diff -ruN /d' > patch
	mv $(ECO_DIR)/diff/patch $(lastword $(ECO_PATCHES))
	@grep -c '^+++ ' $(lastword $(ECO_PATCHES)) | xargs echo "files in the patch:"
