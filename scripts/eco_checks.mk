# ECO disturbance and power grid checks

START_ODB ?= build/gyrfalcon_pucch/final/final.odb
ECO_ODB ?= build/gyrfalcon_pucch/eco/eco.odb
TOUCH_LIMIT_PCT ?= 3.0
ECO_CHECK_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 2

.PHONY: eco-touched grid-compare

# the instance count that the ECO configuration's touched-share goal divides by
GOAL_COUNT ?= $(shell sed -n 's|^value = ".* / \([0-9][0-9]*\)"$$|\1|p' signoff/gyrfalcon_pucch_eco.toml)

# cells added, removed, resized or moved since the start
eco-touched:
	@test -n "$(GOAL_COUNT)" || { echo "eco-touched: FAIL no instance count in the ECO configuration's goal"; exit 1; }
	START_ODB=$(START_ODB) ECO_ODB=$(ECO_ODB) TOUCH_LIMIT_PCT=$(TOUCH_LIMIT_PCT) GOAL_COUNT=$(GOAL_COUNT) \
	  $(ECO_CHECK_OPENROAD) scripts/eco_touched.tcl

# VDD and VSS shapes, Metal1 rails to TopMetal1
grid-compare:
	START_ODB=$(START_ODB) ECO_ODB=$(ECO_ODB) $(ECO_CHECK_OPENROAD) scripts/grid_compare.tcl
