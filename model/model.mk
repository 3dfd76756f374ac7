# MODEL CHECKING
MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := messages pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# Deadlock is checked by an invariant, because the environment rules never stop.
$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep "states," $@
