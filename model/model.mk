# protocol models, run by hand (make model), not in CI

MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := messages tracker_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --symmetry-reduction heuristic \
  --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null || (apt-get update && apt-get install -y rumur)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on any error; timeout gives 124 past the limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	tail -n 4 $(MODEL_BUILD)/$*.log; \
	echo "$*: exit $$status in $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_TIMEOUT) s"; fi; \
	test $$status -eq 0
	@touch $@
