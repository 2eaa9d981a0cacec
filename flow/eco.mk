# Release 1.4 ECO: the patched copy, the ECO stage on the routed top and its checks

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/counter_clear.patch
ECO_COPIED := rtl tb model tests design.json
ECO_COPIED_FILES := $(shell find rtl tb model tests -type f) design.json

.PHONY: eco-copy eco-bench

eco-copy: $(ECO_SRC)/design.json

# Copy the frozen sources and apply the patch
# A hunk that does not apply exactly stops the build, and no reject file is kept.
$(ECO_SRC)/design.json: $(ECO_PATCH) $(ECO_COPIED_FILES) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)

# Run the patched copy's testbench through the sign-off command
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/apus_edm_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# Write the patch again from an edited copy
# Edit the sources under $(ECO_SRC) (its design file aside), then run this target.
.PHONY: eco-diff
eco-diff:
	test -f $(ECO_SRC)/design.json
	rm -rf $(ECO_DIR)/diff && mkdir -p $(ECO_DIR)/diff/a $(ECO_DIR)/diff/b
	cp -r $(filter-out design.json,$(ECO_COPIED)) $(ECO_DIR)/diff/a/
	cd $(ECO_SRC) && cp -r $(filter-out design.json,$(ECO_COPIED)) ../diff/b/
	cd $(ECO_DIR)/diff && { diff -ruN a b || test $$? -eq 1; } \
	  | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/; /^diff -ruN /d' > patch
	mv $(ECO_DIR)/diff/patch $(ECO_PATCH)
	@grep -c '^+++ ' $(ECO_PATCH) | xargs echo "files in the patch:"
