# Scan shift and four-state reset checks

SHELL := /bin/bash
BUILD_DIR ?= build/gyrfalcon_pucch
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
CHECK_JOBS ?= 2
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_JOBS)

# kit views
CHECK_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS := $(shell jq -r '.macros[]' design.json)
CHECK_SRAM_LIBS := $(foreach name,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
CHECK_SRAM_MODELS := $(foreach name,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/verilog/$(name).v) \
  $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-check xcheck

# scan shift, on the final netlist once it exists, else on the placed database
NETLIST ?= $(if $(wildcard $(BUILD_DIR)/final/final.v),$(BUILD_DIR)/final/final.v,$(BUILD_DIR)/place/place.odb)
SCAN_CLOCKS ?= clk clk clk clk clk clk clk pclk
SCAN_DIR := build/dft/scan

scan-check:
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@echo "scan: tracing the chains of $(NETLIST)"
	@set -o pipefail; NETLIST=$(NETLIST) SCAN_DIR=$(SCAN_DIR) SCAN_CLOCKS="$(SCAN_CLOCKS)" \
	  $(CHECK_OPENROAD) -log $(SCAN_DIR)/trace.log scripts/scan_trace.tcl 2>&1 | grep --line-buffered -E '^(scan:|Error)'
	@echo "scan: writing cell models from Liberty"
	@yosys -q -l $(SCAN_DIR)/cells.log -p "read_liberty -ignore_miss_func $(CHECK_CELL_LIB); \
	  read_liberty -lib $(CHECK_SRAM_LIBS); \
	  write_verilog -noattr $(SCAN_DIR)/cells.v; \
	  write_verilog -noattr -blackboxes $(SCAN_DIR)/macros.v"
	@echo "scan: building the shift bench with Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module scan_shift_tb -I$(SCAN_DIR) -Mdir $(SCAN_DIR)/obj -j $(CHECK_JOBS) \
	  tests/scan/scan_shift_tb.sv $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v \
	  tests/scan/clock_gate_cells.v > $(SCAN_DIR)/build.log 2>&1 || { tail -20 $(SCAN_DIR)/build.log; exit 1; }
	@$(SCAN_DIR)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+11 2>&1 \
	  | grep --line-buffered -v '^- ' | tee $(SCAN_DIR)/shift.log
	@grep -qx 'SCAN PASS' $(SCAN_DIR)/shift.log

# four-state reset, on the RTL and on XCHECK_NETLIST where given
XCHECK_NETLIST ?=
XCHECK_DIR := build/dft/xcheck
XCHECK_MODELS := $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS)/sg13g2_udp.v

xcheck:
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: elaborating the RTL with Yosys"
	@yosys -q -l $(XCHECK_DIR)/elaborate.log -p "read_liberty -lib $(CHECK_CELL_LIB) $(CHECK_SRAM_LIBS); \
	  read_slang --no-proc --ignore-assertions --top gyrfalcon_pucch $(RTL_FILES); \
	  hierarchy -top gyrfalcon_pucch; bwmuxmap; \
	  write_verilog -noattr $(XCHECK_DIR)/rtl.v" > /dev/null 2>&1 \
	  || { grep -i -A2 'error' $(XCHECK_DIR)/elaborate.log | head -20; exit 1; }
	@echo "xcheck: compiling the RTL bench with Icarus"
	@iverilog -g2012 -o $(XCHECK_DIR)/rtl.vvp -s xcheck_tb tests/xcheck/xcheck_tb.sv $(XCHECK_DIR)/rtl.v \
	  $(XCHECK_MODELS) $(CHECK_CELL_MODELS)/sg13g2_stdcell.v > $(XCHECK_DIR)/rtl_compile.log 2>&1 \
	  || { grep -v ifnone $(XCHECK_DIR)/rtl_compile.log | head -20; exit 1; }
	@vvp -n $(XCHECK_DIR)/rtl.vvp 2>&1 | tee $(XCHECK_DIR)/rtl.log
	@grep -qx 'XCHECK PASS' $(XCHECK_DIR)/rtl.log
ifneq ($(XCHECK_NETLIST),)
	@echo "xcheck: reading $(XCHECK_NETLIST)"
ifeq ($(suffix $(XCHECK_NETLIST)),.odb)
	@echo "read_db $(XCHECK_NETLIST); write_verilog $(XCHECK_DIR)/netlist.v" > $(XCHECK_DIR)/write_netlist.tcl
	@$(CHECK_OPENROAD) $(XCHECK_DIR)/write_netlist.tcl > $(XCHECK_DIR)/write_netlist.log
else
	@cp $(XCHECK_NETLIST) $(XCHECK_DIR)/netlist.v
endif
# Delay every flop's Q, because the kit's models race the clock tree in Icarus without it
	@sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^([[:space:]]*)buf \((Q|Q_N),/\1buf #0.05 (\2,/' \
	  $(CHECK_CELL_MODELS)/sg13g2_stdcell.v > $(XCHECK_DIR)/cells.v
	@grep -q 'buf #0.05 (Q,' $(XCHECK_DIR)/cells.v || { echo "xcheck: ERROR found no flop output to delay"; exit 1; }
	@echo "xcheck: compiling the netlist bench with Icarus"
	@iverilog -g2012 -o $(XCHECK_DIR)/netlist.vvp -s xcheck_tb tests/xcheck/xcheck_tb.sv $(XCHECK_DIR)/netlist.v \
	  $(XCHECK_MODELS) $(XCHECK_DIR)/cells.v > $(XCHECK_DIR)/netlist_compile.log 2>&1 \
	  || { grep -v ifnone $(XCHECK_DIR)/netlist_compile.log | head -20; exit 1; }
	@vvp -n $(XCHECK_DIR)/netlist.vvp +netlist 2>&1 | tee $(XCHECK_DIR)/netlist.log
	@grep -qx 'XCHECK PASS' $(XCHECK_DIR)/netlist.log
endif

# IR feed points at the chip's TopMetal2 crossings, from the power grid
.PHONY: power-sources
power-sources:
	$(CHECK_OPENROAD) scripts/power_sources.tcl

# the flow's slack against sign-off's on its worst endpoints, after a run
.PHONY: slack-agreement
slack-agreement:
	AGREE_DB=$(BUILD_DIR)/final/final.odb AGREE_SIGNOFF=build/signoff/gyrfalcon_pucch \
	  $(CHECK_OPENROAD) scripts/slack_agreement.tcl

# the same on the ECO database against the ECO revision's sign-off, at its
# clock (the functional SDC reads the period from CLK_PERIOD)
ECO_AGREE_SIGNOFF ?= build/signoff/eco
.PHONY: eco-slack-agreement
eco-slack-agreement:
	CLK_PERIOD=8.138 AGREE_DB=$(BUILD_DIR)/eco/eco.odb AGREE_SIGNOFF=$(ECO_AGREE_SIGNOFF) \
	  $(CHECK_OPENROAD) scripts/slack_agreement.tcl

# figures of the integration notes, from the final database
.PHONY: integration-figures
integration-figures:
	FINAL_DIR=$(BUILD_DIR)/final OUT=$(BUILD_DIR)/final/integration_figures.txt \
	  $(CHECK_OPENROAD) scripts/integration_figures.tcl

# tests of the flow's own report readers, on written report text
.PHONY: flow-tests
flow-tests:
	$(CHECK_OPENROAD) tests/flow/slew_misses.tcl
	$(CHECK_OPENROAD) tests/flow/congestion_boxes.tcl

# The kit's antenna deck with a diode counted only where it joins the gate at
# the layer being checked. Sign-off's deck and the kit's own count a driver
# that only a higher metal joins. The deck is written to the build folder.
# KLayout takes a relative report path from the input's folder, so both paths
# are given absolute, and an error line in its log fails the probe, since
# KLayout exits 0 after a failed report write.
ANTENNA_GDS ?= $(BUILD_DIR)/final/final.gds
ANTENNA_DEF ?= $(BUILD_DIR)/final/final.def
ANTENNA_DIR ?= build/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-probe
antenna-probe:
	@mkdir -p $(ANTENNA_DIR)
	@echo "probe: writing the strict deck"
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@grep -q '"d" => diode' $(ANTENNA_DIR)/strict.drc || { echo "probe: the kit's deck no longer has the expected lines"; exit 2; }
	@echo "probe: running it on $(ANTENNA_GDS)"
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb
	@klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/klayout.log 2>&1 || { echo "probe: klayout failed, see $(ANTENNA_DIR)/klayout.log"; exit 2; }
	@! grep -q '^ERROR' $(ANTENNA_DIR)/klayout.log || { echo "probe: klayout reported an error, see $(ANTENNA_DIR)/klayout.log"; exit 2; }
	@test -s $(ANTENNA_DIR)/antenna.lyrdb || { echo "probe: klayout wrote no report"; exit 2; }
	@$(PYTHON_EXE) scripts/antenna_probe.py $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_GDS) $(ANTENNA_DEF) 200 220
