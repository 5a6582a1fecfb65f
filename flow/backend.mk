# Back end: clock tree, routing, final database and hand-off views

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# The SRAM layouts are the ones sign-off reads: the platform's where it has
# one, the PDK's otherwise
MACRO_LEFS := $(foreach master,$(MACRO_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
MACRO_GDS := $(foreach master,$(MACRO_MASTERS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(master).gds) $(SRAM_DIR)/gds/$(master).gds))

BACKEND_SETTINGS := $(FLOW_SETTINGS) flow/report.tcl flow/repair.tcl
VIEW_FILES := $(addprefix $(BUILD_DIR)/views/$(DESIGN),.gds .lef .v .spef _slow.spef _fast.spef _func.sdc _shift.sdc _slow.lib _typ.lib _fast.lib)

.PHONY: cts grt route postroute clocknets final views clock-report

cts: $(BUILD_DIR)/cts/cts.odb $(BUILD_DIR)/cts/clock.ok
grt: $(BUILD_DIR)/grt/grt.odb
route: $(BUILD_DIR)/route/route.odb
postroute: $(BUILD_DIR)/postroute/postroute.odb
clocknets: $(BUILD_DIR)/clocknets/clocknets.odb
final: $(BUILD_DIR)/final/final.gds $(BUILD_DIR)/final/clock.ok
views: $(VIEW_FILES)

# clock trees, SRAM clock pins and repair at both corners
$(BUILD_DIR)/cts/inputs.md5: FORCE | $(BUILD_DIR)/place/place.odb
	$(call write_digest,$(BUILD_DIR)/place/place.odb flow/cts.tcl $(BACKEND_SETTINGS) $(SDC_FILES),CLK_PERIOD=$(CLK_PERIOD))

$(BUILD_DIR)/cts/cts.odb: $(BUILD_DIR)/cts/inputs.md5 $(BUILD_DIR)/place/place.odb
	$(call run_stage,cts,$(OPENROAD) -log $(BUILD_DIR)/cts/cts.log flow/cts.tcl)

# The tree's clock report, which global routing waits for. A newer date of
# the report script reruns the report, not the tree: a checkout laid anew
# over a kept build/ gives every file a new date.
$(BUILD_DIR)/cts/clock.ok: $(BUILD_DIR)/cts/cts.odb scripts/clock_report.tcl
	rm -f $@
	CLOCK_STAGE=cts $(OPENROAD) scripts/clock_report.tcl
	touch $@

# global route, repair on routed wires and antennas
$(BUILD_DIR)/grt/inputs.md5: FORCE | $(BUILD_DIR)/cts/cts.odb $(BUILD_DIR)/cts/clock.ok
	$(call write_digest,$(BUILD_DIR)/cts/cts.odb flow/global_route.tcl $(BACKEND_SETTINGS) $(SDC_FILES),CLK_PERIOD=$(CLK_PERIOD))

$(BUILD_DIR)/grt/grt.odb: $(BUILD_DIR)/grt/inputs.md5 $(BUILD_DIR)/cts/cts.odb
	$(call run_stage,grt,$(OPENROAD) -log $(BUILD_DIR)/grt/grt.log flow/global_route.tcl)

# detailed route and fill
$(BUILD_DIR)/route/inputs.md5: FORCE | $(BUILD_DIR)/grt/grt.odb
	$(call write_digest,$(BUILD_DIR)/grt/grt.odb flow/route.tcl $(BACKEND_SETTINGS) $(SDC_FILES),CLK_PERIOD=$(CLK_PERIOD))

$(BUILD_DIR)/route/route.odb: $(BUILD_DIR)/route/inputs.md5 $(BUILD_DIR)/grt/grt.odb
	$(call run_stage,route,$(OPENROAD) -log $(BUILD_DIR)/route/route.log flow/route.tcl)

# repair on extracted wires, incremental route and extraction again
$(BUILD_DIR)/postroute/inputs.md5: FORCE | $(BUILD_DIR)/route/route.odb
	$(call write_digest,$(BUILD_DIR)/route/route.odb flow/postroute.tcl flow/incremental.tcl $(BACKEND_SETTINGS) $(SDC_FILES),CLK_PERIOD=$(CLK_PERIOD))

$(BUILD_DIR)/postroute/postroute.odb: $(BUILD_DIR)/postroute/inputs.md5 $(BUILD_DIR)/route/route.odb
	$(call run_stage,postroute,$(OPENROAD) -log $(BUILD_DIR)/postroute/postroute.log flow/postroute.tcl)

# clock nets that the extraction shows over a slew or load limit
$(BUILD_DIR)/clocknets/inputs.md5: FORCE | $(BUILD_DIR)/postroute/postroute.odb
	$(call write_digest,$(BUILD_DIR)/postroute/postroute.odb flow/clock_nets.tcl flow/incremental.tcl $(BACKEND_SETTINGS) $(SDC_FILES),CLK_PERIOD=$(CLK_PERIOD))

$(BUILD_DIR)/clocknets/clocknets.odb: $(BUILD_DIR)/clocknets/inputs.md5 $(BUILD_DIR)/postroute/postroute.odb
	$(call run_stage,clocknets,$(OPENROAD) -log $(BUILD_DIR)/clocknets/clocknets.log flow/clock_nets.tcl)

# final database, DEF, netlist and parasitics
$(BUILD_DIR)/final/inputs.md5: FORCE | $(BUILD_DIR)/clocknets/clocknets.odb
	$(call write_digest,$(BUILD_DIR)/clocknets/clocknets.odb flow/finish.tcl flow/incremental.tcl $(BACKEND_SETTINGS) $(SDC_FILES),CLK_PERIOD=$(CLK_PERIOD))

$(BUILD_DIR)/final/final.odb: $(BUILD_DIR)/final/inputs.md5 $(BUILD_DIR)/clocknets/clocknets.odb
	$(call run_stage,final,$(OPENROAD) -log $(BUILD_DIR)/final/final.log flow/finish.tcl)

# Stream the GDS. KLayout finds the LEFs relative to the DEF's folder, so the
# technology file is written there; from elsewhere the vias are lost with
# only a warning.
$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/final/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD_DIR)/final/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
	  --reference-dir $(BUILD_DIR)/final --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call run_stage,gds,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_DIR)/final/klayout.lyt \
	  -rd out_file=$(@:.gds=.partial.gds) -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/final/gds.log 2>&1 && mv $(@:.gds=.partial.gds) $@)

# Clock trees of the final layout at every corner and mode, against the
# SDC's clock slew limit and the 500 ps window of the port registers
$(BUILD_DIR)/final/clock.ok: $(BUILD_DIR)/final/final.odb scripts/clock_report.tcl
	rm -f $@
	CLOCK_STAGE=final $(OPENROAD) scripts/clock_report.tcl
	touch $@

# The same report on any stage's database, for example STAGE=grt
clock-report:
	CLOCK_STAGE=$(or $(STAGE),final) $(OPENROAD) scripts/clock_report.tcl

# hand-off views, one session each
$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/final/final.odb flow/views.tcl
	@mkdir -p $(@D)
	VIEW=lef $(OPENROAD) -log $(@D)/lef.log flow/views.tcl

$(BUILD_DIR)/views/$(DESIGN)_%.sdc: $(BUILD_DIR)/final/final.odb constraints/%.sdc flow/views.tcl
	@mkdir -p $(@D)
	VIEW=$* $(OPENROAD) -log $(@D)/$*_sdc.log flow/views.tcl

$(BUILD_DIR)/views/$(DESIGN)_%.lib: $(BUILD_DIR)/final/final.odb flow/views.tcl
	@mkdir -p $(@D)
	VIEW=$* $(OPENROAD) -log $(@D)/$*_lib.log flow/views.tcl

$(BUILD_DIR)/views/$(DESIGN).v: $(BUILD_DIR)/final/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final/final.v $@

$(BUILD_DIR)/views/$(DESIGN).spef: $(BUILD_DIR)/final/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final/final.spef $@

$(BUILD_DIR)/views/$(DESIGN)_%.spef: $(BUILD_DIR)/final/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final/$*.spef $@

$(BUILD_DIR)/views/$(DESIGN).gds: $(BUILD_DIR)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@
