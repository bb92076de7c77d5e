# Revision B0: A0's RTL and bench copied and patched, then synthesised and checked on their own
B0_DIR := build/witham_ite_b0
B0_SRC := $(B0_DIR)/src
B0_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_b0.json"))["files"]))')

.PHONY: b0-rtl b0-synth b0-function

# Each patch is tried first, so a patch that does not apply leaves no half-patched copy.
b0-rtl:
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb $(B0_SRC)/
	patch -p1 -d $(B0_SRC) --dry-run --fuzz=0 --batch < eco/b0_rtl.patch
	patch -p1 -d $(B0_SRC) --fuzz=0 --batch < eco/b0_rtl.patch
	patch -p1 -d $(B0_SRC) --dry-run --fuzz=0 --batch < eco/b0_tb.patch
	patch -p1 -d $(B0_SRC) --fuzz=0 --batch < eco/b0_tb.patch

# A0's synthesis stage and settings, on the patched copy
b0-synth: b0-rtl
	$(MAKE) --no-print-directory synth BUILD_DIR=$(B0_DIR) RTL_FILES="$(B0_RTL_FILES)"

b0-function: b0-rtl
	signoff run signoff/witham_ite_b0.toml --only lock,design,bench -j $(NUM_THREADS) --out $(B0_DIR)/signoff/function

# B0 layout: the change scripted on A0's final database, then fill, DEF and GDS
B0_REGISTERS = 'u_engine.u_walker.reparent_pending$$*' 'u_engine.u_node_cache.tg_reparent_match$$*'
B0_LAYOUT_KEY := $(call content_key,eco/b0_rtl.patch eco/b0_cones.py eco/b0_netlist.tcl flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/b0_eco.tcl,$(FINAL_KEY) $(SYNTH_KEY) $(DROUTE_END_ITER))
B0_LAYOUT_STAMP = $(B0_DIR)/keys/layout.$(B0_LAYOUT_KEY)
B0_ORFS_WORK = $(abspath $(B0_DIR)/orfs)
B0_ORFS_RESULTS = $(B0_ORFS_WORK)/results/asap7/witham_ite/base

.PHONY: b0 b0-signoff b0-own-checks

b0: $(B0_LAYOUT_STAMP)

ifeq ($(wildcard $(B0_DIR)/6_final.gds),)
$(shell rm -f $(B0_LAYOUT_STAMP))
endif

$(B0_LAYOUT_STAMP): | $(FINAL_STAMP)
	$(MAKE) --no-print-directory b0-synth
	mkdir -p $(B0_DIR)/keys $(B0_DIR)/logs $(B0_ORFS_RESULTS) $(B0_ORFS_WORK)/logs/asap7/witham_ite/base
	rm -f $(B0_DIR)/keys/layout.* $(B0_DIR)/6_final.odb $(B0_DIR)/6_final.gds
	$(PYTHON) eco/b0_cones.py $(B0_DIR)/1_synth.v $(B0_DIR)/b0_cones.tcl $(B0_REGISTERS)
	$(TIMED) -o $(B0_DIR)/logs/b0_eco.time env $(STAGE_ENV) BUILD_DIR=$(B0_DIR) A0_BUILD_DIR=$(BUILD_DIR) \
		B0_CONES=$(B0_DIR)/b0_cones.tcl $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) \
		flow/scripts/b0_eco.tcl > $(B0_DIR)/logs/b0_eco.log 2>&1
	cp $(B0_DIR)/6_final.def $(B0_ORFS_RESULTS)/6_final.def
	$(TIMED) -o $(B0_DIR)/logs/b0_gds.time $(ORFS_MAKE) WORK_HOME=$(B0_ORFS_WORK) GDS_ALLOW_EMPTY='fake.*' do-gds \
		> $(B0_DIR)/logs/b0_gds.log 2>&1
	cp $(B0_ORFS_RESULTS)/6_final.gds $(B0_DIR)/6_final.gds
	touch $@

# The own checks of A0, on B0's final database and netlist
b0-own-checks: b0
	status=0; \
	CHECK_DB=$(B0_DIR)/6_final.odb $(RUN_STAGE) scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$(B0_DIR)/6_final.odb $(RUN_STAGE) scripts/check_final.tcl || status=1; \
	python3 scripts/check_keepout_routing.py $(B0_DIR)/6_final.def || status=1; \
	rm -f $(B0_DIR)/6_final.spef; \
	$(TIMED) -o $(B0_DIR)/logs/7_0_extract.time env EXTRACT_DB=$(B0_DIR)/6_final.odb EXTRACT_SPEF=$(B0_DIR)/6_final.spef \
		$(RUN_STAGE) flow/scripts/extract.tcl > $(B0_DIR)/logs/7_0_extract.log 2>&1 || status=1; \
	CLOCK_DB=$(B0_DIR)/6_final.odb CLOCK_SPEF=$(B0_DIR)/6_final.spef $(RUN_STAGE) scripts/clock_report.tcl || status=1; \
	bash scripts/scan_shift.sh $(B0_DIR) || status=1; \
	exit $$status

b0-signoff: b0
	status=0; \
	signoff run signoff/witham_ite_b0.toml -j $(NUM_THREADS) --out $(BUILD)/signoff/b0 || status=1; \
	$(MAKE) --no-print-directory b0-own-checks || status=1; \
	exit $$status
