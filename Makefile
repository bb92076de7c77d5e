# Witham-ITE build
SHELL := /bin/bash
NUM_THREADS ?= 8
BUILD := build
SIGNOFF_CONFIG := signoff/witham_ite.toml

.PHONY: all ci-checks function unit xcheck model signoff clean-signoff

all: place

# Function: bench and mutants through sign-off, own four-state and unit checks
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_THREADS) --out $(BUILD)/signoff/function

unit:
	bash tests/unit/lane/run.sh
	bash tests/unit/mem/run.sh

xcheck:
	sh tests/xcheck/run.sh

model:
	$(MAKE) -C model

# Landing checks, run by .ci/run
ci-checks: function xcheck unit
	sh scripts/ci_flow.sh

include flow/flow.mk
