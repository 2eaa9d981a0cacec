# Murphi models of the table ordering rules

MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_FAULT_TIMEOUT := 600

.PHONY: model model-faults

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run both models and print each verdict
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).bin)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	    failed=1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//' || true); \
	  echo "model: $$name $$verdict in $$seconds s: $${summary:-no summary, see $(MODEL_BUILD)/$$name.log}"; \
	  grep -E 'Assertion failed|Invariant .* failed|liveness property .* violated|not hit' $(MODEL_BUILD)/$$name.log || true; \
	done; \
	exit $$failed

# Each broken copy puts back one refuted rule and must fail on the named
# property
MODEL_FAULT_CASES := \
  'messages|1|lookup saw register commands out of their order' \
  'messages|2|lookup saw register commands out of their order' \
  'messages|3|liveness property "all delivered" violated' \
  'pipeline|1|lookup hit differs from the specification' \
  'pipeline|2|lookup hit differs from the specification' \
  'pipeline|3|lookup record differs from the specification' \
  'pipeline|4|engine makes no progress' \
  'pipeline|5|invariant "idle table matches the specification" failed'

model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	for case in $(MODEL_FAULT_CASES); do \
	  name=$${case%%|*}; rest=$${case#*|}; \
	  fault=$${rest%%|*}; expect=$${rest#*|}; \
	  copy=$(MODEL_BUILD)/faults/$$name-$$fault; \
	  echo "model-faults: checking $$name with FAULT $$fault"; \
	  sed 's/^  FAULT : 0;/  FAULT : '$$fault';/' model/$$name.m > $$copy.m; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $$copy.c $$copy.m \
	    && cc -O2 -mcx16 -o $$copy.bin $$copy.c -lpthread \
	    && { timeout $(MODEL_FAULT_TIMEOUT) $$copy.bin > $$copy.log 2>&1 || true; }; \
	  if grep -qF "$$expect" $$copy.log 2>/dev/null; then \
	    echo "model-faults: $$name FAULT $$fault refuted: $$expect"; \
	  else \
	    echo "model-faults: $$name FAULT $$fault NOT REFUTED, see $$copy.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
