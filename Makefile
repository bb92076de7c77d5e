# Witham-ITE build
SHELL := /bin/bash
NUM_THREADS ?= 8
BUILD := build
SIGNOFF_CONFIG := signoff/witham_ite.toml

.PHONY: all ci-checks function unit xcheck cases model signoff own-checks coverage

all: place

# Function: bench, mutants and coverage through sign-off, own four-state and unit checks
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out $(BUILD)/signoff/function

unit:
	bash tests/unit/lane/run.sh
	bash tests/unit/mem/run.sh

xcheck:
	sh tests/xcheck/run.sh

# Longer cases outside the sign-off bench's time budget
cases:
	JOBS=$(NUM_THREADS) bash tests/cases/workload_grouped.sh

model:
	$(MAKE) -C model

# Landing checks, run by .ci/run
ci-checks: function b0-function xcheck unit cases
	sh scripts/ci_flow.sh

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(NUM_THREADS) --out $(BUILD)/signoff/coverage

# Targets that sign-off does not measure, on the final database; every check runs, and any failure fails the target
own-checks: final
	status=0; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(RUN_STAGE) scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(RUN_STAGE) scripts/check_final.tcl || status=1; \
	python3 scripts/check_keepout_routing.py $(BUILD_DIR)/6_final.def || status=1; \
	rm -f $(BUILD_DIR)/6_final.spef; \
	$(TIMED) -o $(BUILD_DIR)/logs/7_0_extract.time env EXTRACT_DB=$(BUILD_DIR)/6_final.odb EXTRACT_SPEF=$(BUILD_DIR)/6_final.spef \
		$(RUN_STAGE) flow/scripts/extract.tcl > $(BUILD_DIR)/logs/7_0_extract.log 2>&1 || status=1; \
	CLOCK_DB=$(BUILD_DIR)/6_final.odb CLOCK_SPEF=$(BUILD_DIR)/6_final.spef $(RUN_STAGE) scripts/clock_report.tcl || status=1; \
	bash scripts/scan_shift.sh $(BUILD_DIR) || status=1; \
	exit $$status

# Full sign-off of A0's final database and its own checks, then revision B0's
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory b0-signoff || status=1; \
	exit $$status

include flow/flow.mk
include eco/b0.mk
