# Murphi models of the buffer-manager protocol, checked with rumur
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

MODELS := messages pipeline
OUT := $(abspath ../build/model)
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread
THREADS := 2

# each model must finish inside the specification's five minutes
LIMIT := 300

all: $(MODELS:%=$(OUT)/%.log)

$(OUT)/%.c: %.m | $(OUT)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(OUT)/%.log: $(OUT)/%
	timeout $(LIMIT) $< > $@.part 2>&1 || { grep -A 2 'error trace for' $@.part; tail -n 6 $@.part; echo "model $*: FAILED, trace in $@.part"; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@grep -E 'cover|states,' $@
	@echo "model $*: passed"

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)

.PHONY: all clean
.DELETE_ON_ERROR:
