MODELS    := hca_fabric hca_bank_pipe
BUILD     ?= ../build/model
THREADS   ?= 2
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS      := -O2 -mcx16

.PHONY: all $(MODELS) clean

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	tail -n 6 $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "$@: stopped after $(TIME_LIMIT) s"; fi; \
	if [ $$status -ne 0 ]; then echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$@.log || { echo "$@: no result line"; exit 1; }

$(BUILD)/%: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	cc $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
