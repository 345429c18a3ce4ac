MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_BUILD := build/model
MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --deadlock-detection stuttering --threads 2
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=model-%)

# each verifier runs two threads, so the models run one at a time
.NOTPARALLEL: model

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier that stops on an error or runs past the limit fails the target.
.PHONY: $(MODEL_NAMES:%=model-%)
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@echo "$*: $$(grep 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
