# protocol models, outside CI
MODEL_BUILD = build/model
MODEL_THREADS ?= 2
MODELS = frame bank

.PHONY: model model-tools
model: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).log)

# the checker comes from the distribution's rumur package
model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%: model/murphi/%.m | model-tools
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off $< -o $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# a model that finds an error leaves no log, so the next make runs it again
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@echo "model $*"
	@if $< > $@.run 2>&1; then mv $@.run $@; else tail -n 60 $@.run; exit 1; fi
	@grep -A 4 '^Status' $@ | grep -v '^$$'
	@grep ' states, ' $@
