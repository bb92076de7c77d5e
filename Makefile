# Witham-ITE build
SHELL := /bin/bash
NUM_THREADS ?= 8
BUILD := build

.PHONY: all ci bench lint xcheck model synth floorplan place signoff clean

all: place

# Function
bench:
	signoff run signoff/witham_ite.toml --only lock,design,bench --out $(BUILD)/signoff/bench

ci:
	bash .ci/run

model:
	$(MAKE) -C model

include flow/flow.mk
