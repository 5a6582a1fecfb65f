# Timing ECO on the final database

ECO_START ?= $(BUILD_DIR)/final/final.odb
ECO_CONFIG ?= signoff/$(DESIGN)_eco.toml
ECO_DIR := $(BUILD_DIR)/eco
export ECO_START

.PHONY: eco eco-views eco-signoff

eco: $(ECO_DIR)/eco.gds

# ECO rounds at the raised clock: each script under eco/ is one round, and
# the rounds are applied in order to the routed database
ECO_ROUND_SCRIPTS := $(sort $(wildcard eco/round*.tcl))

$(ECO_DIR)/inputs.md5: FORCE | $(ECO_START)
	$(call write_digest,$(ECO_START) flow/eco.tcl flow/incremental.tcl $(ECO_ROUND_SCRIPTS) $(BACKEND_SETTINGS) $(SDC_FILES),)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.md5 $(ECO_START)
	$(call run_stage,eco,$(OPENROAD) -log $(ECO_DIR)/eco.log flow/eco.tcl)

# Stream the GDS from the DEF's own folder, as for the final stage
$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
	  --reference-dir $(ECO_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call run_stage,eco-gds,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(ECO_DIR)/eco.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd out_file=$(@:.gds=.partial.gds) -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 && mv $(@:.gds=.partial.gds) $@)

# Sign-off of the ECO revision at 122.88 MHz
eco-signoff: eco
	signoff run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/eco

# hand-off views of the ECO revision, one session each, timed at its clock
ECO_VIEW_DIR := $(BUILD_DIR)/views_eco
ECO_VIEW_FILES := $(addprefix $(ECO_VIEW_DIR)/$(DESIGN),.gds .lef .v .spef _slow.spef _fast.spef _func.sdc _shift.sdc _slow.lib _typ.lib _fast.lib)
ECO_VIEW_ENV := VIEW_DB=$(ECO_DIR)/eco.odb VIEW_DIR=$(ECO_VIEW_DIR) VIEW_PERIOD=8.138

eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEW_DIR)/$(DESIGN).lef: $(ECO_DIR)/eco.odb flow/views.tcl
	@mkdir -p $(@D)
	$(ECO_VIEW_ENV) VIEW=lef $(OPENROAD) -log $(@D)/lef.log flow/views.tcl

$(ECO_VIEW_DIR)/$(DESIGN)_%.sdc: $(ECO_DIR)/eco.odb constraints/%.sdc flow/views.tcl
	@mkdir -p $(@D)
	$(ECO_VIEW_ENV) VIEW=$* $(OPENROAD) -log $(@D)/$*_sdc.log flow/views.tcl

$(ECO_VIEW_DIR)/$(DESIGN)_%.lib: $(ECO_DIR)/eco.odb flow/views.tcl
	@mkdir -p $(@D)
	$(ECO_VIEW_ENV) VIEW=$* $(OPENROAD) -log $(@D)/$*_lib.log flow/views.tcl

$(ECO_VIEW_DIR)/$(DESIGN).v: $(ECO_DIR)/eco.odb
	@mkdir -p $(@D)
	cp $(ECO_DIR)/eco.v $@

$(ECO_VIEW_DIR)/$(DESIGN).spef: $(ECO_DIR)/eco.odb
	@mkdir -p $(@D)
	cp $(ECO_DIR)/eco.spef $@

$(ECO_VIEW_DIR)/$(DESIGN)_%.spef: $(ECO_DIR)/eco.odb
	@mkdir -p $(@D)
	cp $(ECO_DIR)/$*.spef $@

$(ECO_VIEW_DIR)/$(DESIGN).gds: $(ECO_DIR)/eco.gds
	@mkdir -p $(@D)
	cp $< $@
