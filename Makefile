# gyrfalcon-pucch
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
CONFIG := signoff/gyrfalcon_pucch.toml
ECO_CONFIG := signoff/gyrfalcon_pucch_eco.toml
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all help lint ci signoff

all: place

help:
	@echo "make lint | cases | model-check | bench | synth | floorplan | place | ci | signoff"

-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/backend.mk
-include flow/eco.mk
-include scripts/checks.mk
-include scripts/eco_checks.mk
-include tests/equiv/equiv.mk

# lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL \
	  --top-module gyrfalcon_pucch $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

# checks run on every landing
ci:
	bash scripts/ci_checks.sh

# Sign-off of both revisions from a clean build, then the project's own checks
# on both final databases. Every step runs, and the target fails if one failed.
# The two sign-off runs share the threads, because most of their time goes to
# single-threaded layout checks. signoff takes --record and --release only in
# separate runs, so a release is one make signoff with each.
SIGNOFF_FLAGS ?=
ECO_ODB_FILE := $(BUILD_DIR)/eco/eco.odb
SIGNOFF_JOBS := $(shell echo $$(( $(THREADS) / 2 > 1 ? $(THREADS) / 2 : 1 )))

signoff:
	$(MAKE) final views eco eco-views THREADS=$(THREADS)
	@mkdir -p build/signoff; failed=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/base.log 2>&1 & base=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/eco > build/signoff/eco.log 2>&1 & eco=$$!; \
	wait $$base || failed=1; \
	wait $$eco || failed=1; \
	echo "== sign-off of the base (build/signoff/base.log)"; tail -n 40 build/signoff/base.log; \
	echo "== sign-off of the ECO revision (build/signoff/eco.log)"; tail -n 40 build/signoff/eco.log; \
	$(MAKE) slack-agreement || failed=1; \
	$(MAKE) eco-slack-agreement || failed=1; \
	signoff run $(CONFIG) -j $(THREADS) --only power,ir -D clk_period=8.138 --out build/signoff/ir_eco || failed=1; \
	$(MAKE) flow-tests || failed=1; \
	$(MAKE) scan-check NETLIST=$(BUILD_DIR)/final/final.v || failed=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD_DIR)/final/final.v || failed=1; \
	CHECK_ODB=$(BUILD_DIR)/final/final.odb $(MAKE) check-floorplan || failed=1; \
	$(MAKE) scan-check NETLIST=$(BUILD_DIR)/eco/eco.v || failed=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD_DIR)/eco/eco.v || failed=1; \
	CHECK_ODB=$(ECO_ODB_FILE) $(MAKE) check-floorplan || failed=1; \
	CLOCK_DB=$(ECO_ODB_FILE) $(OPENROAD) scripts/clock_report.tcl || failed=1; \
	$(MAKE) eco-touched grid-compare START_ODB=$(BUILD_DIR)/final/final.odb ECO_ODB=$(ECO_ODB_FILE) || failed=1; \
	echo "signoff: project checks $$([ $$failed = 0 ] && echo passed || echo FAILED)"; \
	exit $$failed
