# Simulator checks of the patched copy

.PHONY: eco-xcheck eco-credit-check eco-unit

# Four-state run of the copy, and the run without reset that must fail
eco-xcheck: $(ECO_SRC)/design.json
	$(MAKE) xcheck DESIGN_JSON=$(ECO_SRC)/design.json SOURCE_ROOT=$(ECO_SRC) XCHECK_DIR=$(ECO_DIR)/xcheck

# Reorder credit check of the copy
eco-credit-check: $(ECO_SRC)/design.json
	$(MAKE) credit-check DESIGN_JSON=$(ECO_SRC)/design.json SOURCE_ROOT=$(ECO_SRC) CREDIT_DIR=$(ECO_DIR)/credit

# Unit benches of the copy
# The partition benches read the partition's design file from the root of their
# sources, which the copy holds too. The benches build under the copy.
eco-unit: $(ECO_SRC)/design.json
	for script in $(ECO_SRC)/tests/unit/*_run.sh; do echo "== $$script"; bash $$script; done
