# Murphi models of the message protocol and the slice pipeline (outside CI)

MODEL_DIR     := build/model
MODEL_NAMES   := oct_messages oct_pipeline
MODEL_FAULTS  := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/model_*.patch))
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 600

RUMUR_FLAGS  := --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --quiet
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-faults
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin)

model: $(MODEL_NAMES:%=model-check-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

# Generate and compile
$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a model, which must find no error
model-check-%: $(MODEL_DIR)/%.bin
	@status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	tail -n 1 $(MODEL_DIR)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAILED (exit $$status, see $(MODEL_DIR)/$*.log)"; exit 1; \
	fi; \
	echo "model: $* passed"

# Run a model with a planted fault, which must find an error
model-fault-%: tests/cases/%.patch
	@rm -rf $(MODEL_DIR)/faults/$*
	@mkdir -p $(MODEL_DIR)/faults/$*
	@cp -r model $(MODEL_DIR)/faults/$*/
	@patch -s -p1 -d $(MODEL_DIR)/faults/$* < $<
	@name=$$(sed -n 's|^+++ b/model/\(.*\)\.m$$|\1|p' $< | head -n 1); \
	dir=$(MODEL_DIR)/faults/$*; \
	rumur $(RUMUR_FLAGS) --output $$dir/$$name.c $$dir/model/$$name.m || exit 1; \
	$(CC) $(MODEL_CFLAGS) -o $$dir/$$name.bin $$dir/$$name.c -lpthread || exit 1; \
	status=0; timeout $(MODEL_TIMEOUT) $$dir/$$name.bin > $$dir/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$dir/run.log; then \
	  echo "model: fault $* was not found (exit $$status, see $$dir/run.log)"; exit 1; \
	fi; \
	echo "model: fault $* found: $$(grep -m 1 -A 2 'error trace for' $$dir/run.log | tail -n 1 | sed 's/^[[:space:]]*//')"
