THREADS ?= 4
VARIANT ?= base
PYTHON ?= python3

include flow/settings.mk

.DELETE_ON_ERROR:
.PHONY: all band demb ci-flow check-floorplan clean-band clean-demb FORCE

all: band demb

TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY = openroad -python -no_splash -threads $(THREADS) -exit

# run COMMAND LOG: keep the tool's output in the log, show its tail on failure
run = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

rtl_files = $(shell $(PYTHON) flow/rtl_files.py $(1))

define level_rules
$(1)_BUILD = build/$(1)-$(VARIANT)
$(1)_FILES := $$(call rtl_files,$(1))

# the settings that each stage reads: a stage reruns when its own change
$(1)_SYNTH_SET = DESIGN=$$($(1)_DESIGN) RTL_FILES="$$($(1)_FILES)" \
	SYNTH_LIB_FILES="$$(foreach vt,$$($(1)_SYNTH_VT),$$(call slow_libs,$$(vt)))" \
	KIT_MACROS="$(KIT_MACROS)" KIT_MACRO_LIBS="$(foreach m,$(KIT_MACROS),$(LIB_DIR)/$(m).lib)" \
	BLACKBOXES="$$($(1)_BLACKBOXES)" KEEP_MODULES="$$($(1)_KEEP_MODULES)" \
	DFF_LIB_FILE=$(DFF_LIB_FILE) DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" \
	CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_IN_FF=$(ABC_LOAD_IN_FF) \
	TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" \
	MIN_BUF_CELL_AND_PORTS="$(MIN_BUF_CELL_AND_PORTS)"

$(1)_VIEWS_SET = TECH_LEF="$(TECH_LEF)" SC_LEFS="$(SC_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
	MACRO_LEFS="$$(foreach m,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(m).lef)" \
	MACRO_LIBS="$$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib)" PRIMARY_TAG=$(PRIMARY_TAG)

$(1)_FLOORPLAN_SET = $$($(1)_VIEWS_SET) TOP_LAYER=$$($(1)_TOP_LAYER) \
	ROUTED_UTIL_PCT=$(ROUTED_UTIL_PCT) PLACE_TO_ROUTE_GROWTH=$(PLACE_TO_ROUTE_GROWTH) \
	PLACE_REPAIR_GROWTH=$(PLACE_REPAIR_GROWTH) CORE_MARGIN_UM=$(CORE_MARGIN_UM) \
	SRAM_CHANNEL_UM=$(SRAM_CHANNEL_UM) SRAM_HALO_UM=$(SRAM_HALO_UM) TAP_CELL=$(TAP_CELL) \
	TAP_DISTANCE_UM=$(TAP_DISTANCE_UM) PIN_LAYER_EW=$(PIN_LAYER_EW) PIN_LAYER_NS=$(PIN_LAYER_NS) \
	BAND_CHANNEL_UM=$(BAND_CHANNEL_UM) BAND_LEF=$$(band_BUILD)/demb_band.lef

$(1)_SCAN_SET = PRIMARY_TAG=$(PRIMARY_TAG) SCAN_CHAINS="$$($(1)_SCAN_CHAINS)" ASYNC_PORTS="$$($(1)_ASYNC_PORTS)"

$(1)_PLACE_SET = $$($(1)_VIEWS_SET) SDC_FILE=constraints/$(1)_func.sdc DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	PLACE_DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS)

$(1)_ENV = DESIGN=$$($(1)_DESIGN) LEVEL=$(1) VARIANT=$(VARIANT) STAGE_DIR=$$($(1)_BUILD) \
	REPORT_DIR=$$($(1)_BUILD)/reports FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
	$$($(1)_SYNTH_SET) $$($(1)_FLOORPLAN_SET) $$($(1)_SCAN_SET) $$($(1)_PLACE_SET)

$$($(1)_BUILD)/stamps $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports:
	@mkdir -p $$@

# synthesis
$$($(1)_BUILD)/stamps/1_synth: FORCE | $$($(1)_BUILD)/stamps
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_SYNTH_SET)' -- \
		flow/synth.tcl $$($(1)_FILES)

$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/stamps/1_synth | $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
	@echo "== $(1) synthesis"
	@$$(call run,$$($(1)_ENV) yosys -c flow/synth.tcl,$$($(1)_BUILD)/logs/1_synth.log)
	@$(PYTHON) flow/synth_report.py $$($(1)_BUILD)/reports/synth_stat.json $(SLVT_MAX_PCT) \
		> $$($(1)_BUILD)/reports/1_synth.rpt || { cat $$($(1)_BUILD)/reports/1_synth.rpt; exit 1; }
	@cat $$($(1)_BUILD)/reports/1_synth.rpt

# floorplan, macros, pins, taps, power grid and scan swap
$$($(1)_BUILD)/stamps/2_floorplan: $$($(1)_BUILD)/1_synth.v $$(if $$(filter demb,$(1)),$$(band_BUILD)/demb_band.lef) FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_FLOORPLAN_SET)' -- $$(filter-out FORCE,$$^) \
		flow/load.tcl flow/floorplan.py flow/pdn.tcl flow/scan.py

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/stamps/2_floorplan
	@echo "== $(1) floorplan"
	@$$(call run,$$($(1)_ENV) $(OPENROAD_PY) flow/floorplan.py,$$($(1)_BUILD)/logs/2_floorplan.log)
	@cat $$($(1)_BUILD)/reports/2_floorplan.rpt

# global placement
$$($(1)_BUILD)/stamps/3_1_place_gp: $$($(1)_BUILD)/2_floorplan.odb FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_PLACE_SET)' -- $$< \
		flow/load.tcl flow/place_gp.tcl flow/report.tcl constraints/$(1)_func.sdc

$$($(1)_BUILD)/3_1_place_gp.odb: $$($(1)_BUILD)/stamps/3_1_place_gp
	@echo "== $(1) global placement"
	@$$(call run,$$($(1)_ENV) $(OPENROAD) flow/place_gp.tcl,$$($(1)_BUILD)/logs/3_1_place_gp.log)
	@cat $$($(1)_BUILD)/reports/3_1_place_gp.rpt

# scan chains stitched by location
$$($(1)_BUILD)/stamps/3_2_scan: $$($(1)_BUILD)/3_1_place_gp.odb FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_SCAN_SET)' -- $$< flow/scan.py

$$($(1)_BUILD)/3_2_scan.odb: $$($(1)_BUILD)/stamps/3_2_scan
	@echo "== $(1) scan stitching"
	@$$(call run,$$($(1)_ENV) $(OPENROAD_PY) flow/scan.py stitch,$$($(1)_BUILD)/logs/3_2_scan.log)
	@cat $$($(1)_BUILD)/reports/3_2_scan.rpt

# detailed placement and timing at placement
$$($(1)_BUILD)/stamps/3_3_place_dp: $$($(1)_BUILD)/3_2_scan.odb FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_PLACE_SET)' -- $$< \
		flow/load.tcl flow/place_dp.tcl flow/report.tcl constraints/$(1)_func.sdc

$$($(1)_BUILD)/3_3_place_dp.odb: $$($(1)_BUILD)/stamps/3_3_place_dp
	@echo "== $(1) detailed placement"
	@$$(call run,$$($(1)_ENV) $(OPENROAD) flow/place_dp.tcl,$$($(1)_BUILD)/logs/3_3_place_dp.log)
	@grep -E '^(before timing repair|detailed placement|[a-z0-9_]+ +-?[0-9.]+)$$$$' $$($(1)_BUILD)/reports/3_3_place_dp.rpt

clean-$(1):
	rm -rf $$($(1)_BUILD)
endef

$(foreach level,band demb,$(eval $(call level_rules,$(level))))

band: $(band_BUILD)/3_3_place_dp.odb $(band_BUILD)/band.png

# A temporary abstract of the placed band stands in for the hardened
# band's views until the band is routed.
$(band_BUILD)/demb_band.lef: $(band_BUILD)/3_3_place_dp.odb flow/abstract.tcl
	@echo "== band abstract (temporary, from placement)"
	@$(call run,$(band_ENV) $(OPENROAD) flow/abstract.tcl,$(band_BUILD)/logs/abstract.log)

$(band_BUILD)/band.png: $(band_BUILD)/3_3_place_dp.odb flow/picture.py
	@$(call run,$(OPENROAD_PY) flow/picture.py $< $@,$(band_BUILD)/logs/picture.log)

demb: $(demb_BUILD)/2_floorplan.odb

check-floorplan: $(band_BUILD)/3_3_place_dp.odb
	@$(band_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $<

# CI: synthesis of both levels and the band through global placement and
# scan stitching, held to its constraints and floorplan
ci-flow: $(band_BUILD)/3_2_scan.odb $(demb_BUILD)/1_synth.v
	@$(call run,$(band_ENV) $(OPENROAD) flow/ci_checks.tcl,$(band_BUILD)/logs/ci_checks.log)
	@cat $(band_BUILD)/reports/ci_checks.rpt
	@$(band_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $(band_BUILD)/ci_legalized.odb

FORCE:
