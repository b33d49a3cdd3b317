# Protocol models

MODEL_BUILD := build/murphi
MODEL_NAMES := replay_protocol replay_pipeline
MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_RUMUR_FLAGS := --threads 4 --deadlock-detection stuck

.PHONY: model $(MODEL_NAMES:%=model-%) model-tool

model: $(MODEL_NAMES:%=model-%)

# install the checker where it is missing (not in CI)
model-tool:
	@command -v rumur >/dev/null || { echo "model: installing rumur"; apt-get update && apt-get install -y rumur; }

$(MODEL_BINARIES:%=%.c): $(MODEL_BUILD)/%.c: model/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur $(MODEL_RUMUR_FLAGS) $< -o $@

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes fails.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@timeout 300 ./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model: $* FAILED"; exit 1; }
	@grep -h -E "cover|states," $(MODEL_BUILD)/$*.log
	@echo "model: $* passed"
