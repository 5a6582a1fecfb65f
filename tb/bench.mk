# Testbench build and runs

PDK_ROOT ?= /opt/pdk

BENCH_DIR  := build/bench
BENCH_OBJ  := $(BENCH_DIR)/obj
BENCH_BIN  := $(BENCH_OBJ)/Vgyrfalcon_pucch_tb
BENCH_LOGS := $(BENCH_DIR)/logs
BENCH_ARGS ?=

# sources, runs and the clk period come from design.json
BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_RUNS    = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# Checks bound into the design are built here on RTL only. Sign-off builds the bench from
# design.json alone, because it also runs it on flat netlists, where these modules are gone.
BENCH_CHECKS := tb/decode_queue_check.sv tb/status_copy_check.sv

SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(CELL_MODEL_DIR)/sg13g2_udp.v \
  $(CELL_MODEL_DIR)/sg13g2_stdcell.v

BENCH_FLAGS := --binary --timing -j 4 --top-module gyrfalcon_pucch_tb \
  -DFUNCTIONAL --timescale 1ns/1ps -Itb --assert \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) $(wildcard tb/*.svh) design.json
	@mkdir -p $(BENCH_OBJ)
	@echo "bench: building with Verilator, log in $(BENCH_DIR)/build.log"
	@verilator $(BENCH_FLAGS) -Mdir $(BENCH_OBJ) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -E '^%Error' $(BENCH_DIR)/build.log | head -20; exit 1; }

# One run from $$args. It passes when it exits cleanly, its last line of its own is BENCH PASS
# and it printed no failure. Lines that start with "- " are Verilator's closing report.
define bench_run_one
name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|/|_|g'); \
log=$(BENCH_LOGS)/$$name.log; \
start=$$(date +%s.%N); \
timeout 600 $(BENCH_BIN) $$args $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
status=$$?; \
seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
last=$$(grep -v '^- ' $$log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
   ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
  verdict=PASS; \
else \
  verdict=FAIL; \
fi; \
printf '%-52s %s %6.1f s\n' "$$name" $$verdict $$seconds; \
grep -e '^FIGURE' $$log | sed 's/^/    /'; \
if [ $$verdict = FAIL ]; then \
  grep -m 3 -e 'ERROR' -e '%Error' $$log | sed 's/^/    /'; \
  echo "    log: $$log"; \
fi
endef

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_LOGS)
	@$(BENCH_RUNS) > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	total=$$(wc -l < $(BENCH_DIR)/runs.txt); \
	index=0; \
	while read -r args; do \
	  index=$$((index + 1)); \
	  printf '[%d/%d] ' $$index $$total; \
	  $(bench_run_one); \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# bench-NAME runs the design.json entry for +test=NAME. BENCH_ARGS adds plusargs to every run.
bench-%: $(BENCH_BIN)
	@mkdir -p $(BENCH_LOGS)
	@args=$$($(BENCH_RUNS) | grep -m 1 -e '^+test=$*$$' -e '^+test=$* '); \
	args=$${args:-+test=$*}; \
	$(bench_run_one); \
	[ $$verdict = PASS ]
