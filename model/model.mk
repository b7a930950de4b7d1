# MURPHI MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_NAMES := command pipeline

.PHONY: model model-rumur
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-rumur:
	command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%.c: model/%.m | model-rumur
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that needs more than five minutes fails here and must be cut down.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || (tail -n 40 $@.run; exit 1)
	grep -q "No error found" $@.run || (tail -n 40 $@.run; exit 1)
	grep -A 2 "State Space Explored" $@.run
	mv $@.run $@
