# Murphi models of the spine link and the shard read-update loop (make model, outside CI)

MODEL_BUILD := build/model
MODEL_NAMES := spine_link read_update

# Each model must finish inside five minutes, so a longer run fails.
MODEL_TIMEOUT := 300

.PHONY: model model-force
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.c: models/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier model-force
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q 'No error found' $@.run || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@
	grep -A2 'State Space Explored' $@
