THREADS ?= 4
VARIANT ?= base
PYTHON ?= python3

include flow/settings.mk

.DELETE_ON_ERROR:
.PHONY: all band demb band-route demb-route views ci-flow check-floorplan clean-band clean-demb FORCE

all: band demb

TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)
# The own checks run beside the top's sign-off on fewer threads. THREADS is
# part of the placement stamps, so they take CHECK_THREADS instead and never
# rebuild a stage.
TOOL_THREADS = $(or $(CHECK_THREADS),$(THREADS))
OPENROAD = openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit
OPENROAD_PY = openroad -python -no_splash -threads $(TOOL_THREADS) -exit

# run COMMAND LOG: keep the tool's output in the log, show its tail on failure
run = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

rtl_files = $(shell $(PYTHON) flow/rtl_files.py $(1) $(VARIANT))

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
	BAND_CHANNEL_UM=$(BAND_CHANNEL_UM) BAND_DIE_UM="$(BAND_DIE_UM_$(VARIANT))" SPARE_GRID="$($(1)_SPARE_GRID)" $$(if $$(filter demb,$(1)),BAND_LEF=$$(band_BUILD)/views/demb_band.lef)

$(1)_SCAN_SET = PRIMARY_TAG=$(PRIMARY_TAG) SCAN_CHAINS="$$($(1)_SCAN_CHAINS)" ASYNC_PORTS="$$($(1)_ASYNC_PORTS)"

$(1)_PLACE_SET = $$($(1)_VIEWS_SET) SDC_FILE=constraints/$(1)_flow.sdc PORT_BUDGET_MARGIN_PS=$(PORT_BUDGET_MARGIN_PS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	PLACE_DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS)

# the top times each band by its own views, one per corner
$(1)_BLOCK_VIEWS = $$(if $$(filter demb,$(1)),$$(band_BUILD)/views/demb_band)
$(1)_CTS_SET = $$($(1)_PLACE_SET) CORNERS="$(CORNERS)" BLOCK_VIEWS=$$($(1)_BLOCK_VIEWS) \
	LIB_FILES_SLOW="$(SLOW_LIBS) $$(addsuffix _SS.lib,$$($(1)_BLOCK_VIEWS))" \
	LIB_FILES_FAST="$(FAST_LIBS) $$(addsuffix _FF.lib,$$($(1)_BLOCK_VIEWS))" \
	CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CTS_ROOT_BUF=$(CTS_ROOT_BUF) CTS_BUF_LIST="$(CTS_BUF_LIST)" \
	CLOCK_BALANCE_CELL=$(CLOCK_BALANCE_CELL) SRAM_GATE_CELL=$(SRAM_GATE_CELL) \
	SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) RECOVER_MARGIN_PS=$(RECOVER_MARGIN_PS) \
	CTS_TREE_BUF=$(CTS_TREE_BUF) CTS_CLUSTER_ARGS="$($(1)_CTS_CLUSTER_ARGS)" CLOCK_GATE_SIZED=$(CLOCK_GATE_SIZED) \
	CLOCK_ROOT_GATE=$(CLOCK_ROOT_GATE) CLOCK_ENABLE_AND=$(CLOCK_ENABLE_AND) CLOCK_PIN_BUF=$(CLOCK_PIN_BUF) \
	CLOCK_TRIM_SLEW_PS=$(CLOCK_TRIM_SLEW_PS) CLOCK_TRIM_WINDOW_PS=$(CLOCK_TRIM_WINDOW_PS) \
	CLOCK_TRIM_STEP_PS=$(CLOCK_TRIM_STEP_PS) CLOCK_TRIM_CELL=$(CLOCK_TRIM_CELL) CLOCK_SPLIT_CELL=$(CLOCK_SPLIT_CELL) \
	CLOCK_DELAY_CELL=$(CLOCK_DELAY_CELL) SCAN_ORDER_TOLERANCE_PS=$(SCAN_ORDER_TOLERANCE_PS) \
	SCAN_ORDER_PENALTY_UM_PER_PS=$(SCAN_ORDER_PENALTY_UM_PER_PS) SCAN_LONG_HOP_UM=$(SCAN_LONG_HOP_UM)

$(1)_ROUTE_SET = $$($(1)_CTS_SET) TOP_LAYER=$$($(1)_TOP_LAYER) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	CLOCK_MIN_ROUTING_LAYER=$(CLOCK_MIN_ROUTING_LAYER) ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT)

$(1)_ECO_SET = $$($(1)_ROUTE_SET) PORT_LATE_PS=$(PORT_LATE_PS)

$(1)_FINAL_SET = $$($(1)_ROUTE_SET) FILL_CELLS="$(FILL_CELLS)"

$(1)_ENV = DESIGN=$$($(1)_DESIGN) LEVEL=$(1) VARIANT=$(VARIANT) STAGE_DIR=$$($(1)_BUILD) \
	REPORT_DIR=$$($(1)_BUILD)/reports FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
	$$($(1)_SYNTH_SET) $$($(1)_FLOORPLAN_SET) $$($(1)_SCAN_SET) $$($(1)_FINAL_SET) PORT_LATE_PS=$(PORT_LATE_PS) \
	ROUTED_STAGE=$$($(1)_ROUTED)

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
$$($(1)_BUILD)/stamps/2_floorplan: $$($(1)_BUILD)/1_synth.v $$(if $$(filter demb,$(1)),$$(band_BUILD)/views/demb_band.lef) FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_FLOORPLAN_SET)' -- $$(filter-out FORCE,$$^) \
		flow/load.tcl flow/floorplan.py flow/pdn.tcl flow/scan.py flow/spares.py

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/stamps/2_floorplan
	@echo "== $(1) floorplan"
	@$$(call run,$$($(1)_ENV) $(OPENROAD_PY) flow/floorplan.py,$$($(1)_BUILD)/logs/2_floorplan.log)
	@cat $$($(1)_BUILD)/reports/2_floorplan.rpt

# global placement
$$($(1)_BUILD)/stamps/3_1_place_gp: $$($(1)_BUILD)/2_floorplan.odb FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_PLACE_SET)' -- $$< \
		flow/load.tcl flow/place_gp.tcl flow/report.tcl constraints/$(1)_flow.sdc constraints/$(1)_func.sdc flow/budgets.tcl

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
		flow/load.tcl flow/place_dp.tcl flow/report.tcl constraints/$(1)_flow.sdc constraints/$(1)_func.sdc flow/budgets.tcl

$$($(1)_BUILD)/3_3_place_dp.odb: $$($(1)_BUILD)/stamps/3_3_place_dp
	@echo "== $(1) detailed placement"
	@$$(call run,$$($(1)_ENV) $(OPENROAD) flow/place_dp.tcl,$$($(1)_BUILD)/logs/3_3_place_dp.log)
	@grep -E '^(before timing repair|detailed placement|[a-z0-9_]+ +-?[0-9.]+)$$$$' $$($(1)_BUILD)/reports/3_3_place_dp.rpt

# clock tree and timing repair at both corners
$$($(1)_BUILD)/stamps/4_cts: $$($(1)_BUILD)/3_3_place_dp.odb $$(foreach corner,SS FF,$$(addsuffix _$$(corner).lib,$$($(1)_BLOCK_VIEWS)) \
		$$(addsuffix _$$(corner).clock,$$($(1)_BLOCK_VIEWS))) FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_CTS_SET)' -- $$(filter-out FORCE,$$^) \
		flow/corners.tcl flow/cts.tcl flow/recover.tcl flow/clock_trim.tcl flow/balance.tcl flow/report.tcl flow/report_corners.tcl scripts/clock_report.tcl \
		flow/delay_chains.tcl flow/restitch.tcl flow/port_leaves.tcl scripts/port_registers.tcl constraints/$(1)_flow.sdc constraints/$(1)_func.sdc flow/budgets.tcl

$$($(1)_BUILD)/4_cts.odb: $$($(1)_BUILD)/stamps/4_cts
	@echo "== $(1) clock tree"
	@$$(call run,$$($(1)_ENV) $(OPENROAD) flow/cts.tcl,$$($(1)_BUILD)/logs/4_cts.log)
	@grep -E '^(clock tree|timing repair|insertion .*|[a-z0-9_]+ +-?[0-9.]+)$$$$' $$($(1)_BUILD)/reports/4_cts.rpt

# global route, repair on its parasitics, antennas
$$($(1)_BUILD)/stamps/5_1_grt: $$($(1)_BUILD)/4_cts.odb FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_ROUTE_SET)' -- $$(filter-out FORCE,$$^) \
		flow/corners.tcl flow/global_route.tcl flow/recover.tcl flow/report.tcl flow/report_corners.tcl constraints/$(1)_flow.sdc constraints/$(1)_func.sdc flow/budgets.tcl

$$($(1)_BUILD)/5_1_grt.odb: $$($(1)_BUILD)/stamps/5_1_grt
	@echo "== $(1) global route"
	@$$(call run,$$($(1)_ENV) $(OPENROAD) flow/global_route.tcl,$$($(1)_BUILD)/logs/5_1_grt.log)
	@grep -E '^Total' $$($(1)_BUILD)/logs/5_1_grt.log | sed 's/^/overflow /' >> $$($(1)_BUILD)/reports/5_1_grt.rpt
	@grep -E '^(global route|timing repair|insertion .*|overflow .*|[a-z0-9_]+ +-?[0-9.]+)$$$$' $$($(1)_BUILD)/reports/5_1_grt.rpt

# detailed route
$$($(1)_BUILD)/stamps/5_2_route: $$($(1)_BUILD)/5_1_grt.odb FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_ROUTE_SET)' -- $$(filter-out FORCE,$$^) flow/detail_route.tcl

$$($(1)_BUILD)/5_2_route.odb: $$($(1)_BUILD)/stamps/5_2_route
	@echo "== $(1) detailed route"
	@$$(call run,$$($(1)_ENV) $(OPENROAD) flow/detail_route.tcl,$$($(1)_BUILD)/logs/5_2_route.log)
	@cat $$($(1)_BUILD)/reports/5_2_route.rpt

# hold ECO on the extracted routed database
$$($(1)_BUILD)/stamps/5_3_eco: $$($(1)_BUILD)/5_2_route.odb FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_ECO_SET)' -- $$(filter-out FORCE,$$^) \
		flow/corners.tcl flow/eco.tcl flow/extract.tcl flow/guides.tcl flow/route_round.tcl flow/report.tcl flow/report_corners.tcl scripts/port_registers.tcl \
		constraints/$(1)_flow.sdc constraints/$(1)_func.sdc flow/budgets.tcl

$$($(1)_BUILD)/5_3_eco.odb: $$($(1)_BUILD)/stamps/5_3_eco
	@echo "== $(1) hold ECO"
	@$$(call run,$$($(1)_ENV) $(OPENROAD) flow/eco.tcl,$$($(1)_BUILD)/logs/5_3_eco.log)
	@grep -E '^(routed, extracted|eco.*|[a-z0-9_]+ +-?[0-9.]+)$$$$' $$($(1)_BUILD)/reports/5_3_eco.rpt

# fill, final database, extraction and final timing
$$($(1)_BUILD)/stamps/6_final: $$($(1)_BUILD)/$$($(1)_ROUTED).odb FORCE
	@flow/stamp.sh $$@ "$(TOOLS)" '$$($(1)_FINAL_SET)' -- $$(filter-out FORCE,$$^) \
		flow/corners.tcl flow/final.tcl flow/report.tcl flow/report_corners.tcl scripts/clock_report.tcl \
		constraints/$(1)_flow.sdc constraints/$(1)_func.sdc flow/budgets.tcl

$$($(1)_BUILD)/6_final.odb: $$($(1)_BUILD)/stamps/6_final
	@echo "== $(1) fill and final timing"
	@$$(call run,$$($(1)_ENV) $(OPENROAD) flow/final.tcl,$$($(1)_BUILD)/logs/6_final.log)
	@grep -E '^(final|insertion .*|[a-z0-9_]+ +-?[0-9.]+)$$$$' $$($(1)_BUILD)/reports/6_final.rpt

$$($(1)_BUILD)/6_final.def $$($(1)_BUILD)/6_final.v $$($(1)_BUILD)/6_final.spef: $$($(1)_BUILD)/6_final.odb

# layout: the kit's cells, and at the top the routed band, as instances
$$($(1)_BUILD)/6_final.gds: $$($(1)_BUILD)/6_final.odb $$($(1)_BUILD)/6_final.def flow/stream.py $$(if $$(filter demb,$(1)),$$(band_BUILD)/6_final.gds)
	@echo "== $(1) stream"
	@$$(call run,$(PYTHON_EXE) flow/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $$($(1)_BUILD)/6_final.def $$@ $$($(1)_DESIGN) \
		-- $(TECH_LEF) $(SC_LEFS) $$(foreach m,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(m).lef) \
		$$(if $$(filter demb,$(1)),$$(band_BUILD)/views/demb_band.lef) \
		-- $(CELL_GDS) $$(if $$(filter demb,$(1)),$$(band_BUILD)/6_final.gds),$$($(1)_BUILD)/logs/6_stream.log)
	@tail -1 $$($(1)_BUILD)/logs/6_stream.log

clean-$(1):
	rm -rf $$($(1)_BUILD)
endef

# the routed database that fill and the final reports start from
band_ROUTED = 5_3_eco
demb_ROUTED = 5_4_fix

$(foreach level,band demb,$(eval $(call level_rules,$(level))))

# top ECO after the hold ECO
demb_FIX_SET = $(demb_ECO_SET) ENABLE_MARGIN_PS=$(ENABLE_MARGIN_PS) ENABLE_CELL_VT=$(ENABLE_CELL_VT) \
	ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) ECO_PORT_LATE_PS=$(ECO_PORT_LATE_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_BOX_GUIDE_UM=$(ECO_BOX_GUIDE_UM)

$(demb_BUILD)/stamps/5_4_fix: $(demb_BUILD)/5_3_eco.odb FORCE
	@flow/stamp.sh $@ "$(TOOLS)" '$(demb_FIX_SET)' -- $(filter-out FORCE,$^) \
		flow/corners.tcl flow/eco_top.tcl flow/extract.tcl flow/guides.tcl flow/route_round.tcl flow/report.tcl \
		flow/report_corners.tcl scripts/port_registers.tcl flow/port_leaves.tcl flow/balance.tcl scripts/clock_report.tcl \
		constraints/demb_flow.sdc constraints/demb_func.sdc flow/budgets.tcl

$(demb_BUILD)/5_4_fix.odb: $(demb_BUILD)/stamps/5_4_fix
	@echo "== demb top ECO"
	@$(call run,$(demb_ENV) $(demb_FIX_SET) $(OPENROAD) flow/eco_top.tcl,$(demb_BUILD)/logs/5_4_fix.log)
	@grep -E '^(eco|tie|enable|clock pin|clock buffer|port register|[a-z_]+ +-?[0-9.]+$$)' $(demb_BUILD)/reports/5_4_fix.rpt

# The profile revision is laid out on the base's floorplan database:
# outline, rows, pins, macros and blockages, with the same grid.
ifeq ($(VARIANT),profile)
band_FLOORPLAN_SET += BASE_FLOORPLAN=build/band-base/2_floorplan.odb
demb_FLOORPLAN_SET += BASE_FLOORPLAN=build/demb-base/2_floorplan.odb
$(band_BUILD)/stamps/2_floorplan: build/band-base/2_floorplan.odb
$(demb_BUILD)/stamps/2_floorplan: build/demb-base/2_floorplan.odb
endif

# repeaters on the top's long wires (flow/place_dp.tcl)
demb_PLACE_SET += MAX_WIRE_UM=$(MAX_WIRE_UM)

band: $(band_BUILD)/3_3_place_dp.odb

# The top is floorplanned on the routed band's abstract and timed by its
# Liberty views, each written in an OpenROAD session of its own.
band_VIEWS = $(band_BUILD)/views
view_libs_SS = $(SLOW_LIBS)
view_libs_TT = $(TYPICAL_LIBS)
view_libs_FF = $(FAST_LIBS)

$(band_VIEWS)/demb_band.lef: $(band_BUILD)/6_final.odb flow/abstract.tcl
	@echo "== band abstract"
	@$(call run,$(band_ENV) $(OPENROAD) flow/abstract.tcl,$(band_BUILD)/logs/abstract.log)

$(band_VIEWS)/demb_band_%.lib $(band_VIEWS)/demb_band_%.clock: $(band_BUILD)/6_final.odb $(band_BUILD)/6_final.spef \
		flow/views.tcl scripts/port_registers.tcl constraints/band_func.sdc
	@echo "== band timing view $*"
	@$(call run,$(band_ENV) VIEW_SDC_FILE=constraints/band_func.sdc VIEW_CORNER=$* VIEW_LIB_FILES="$(view_libs_$*)" $(OPENROAD) flow/views.tcl,$(band_BUILD)/logs/views_$*.log)

$(band_BUILD)/band.png: $(band_BUILD)/6_final.odb flow/picture.py
	@$(call run,$(OPENROAD_PY) flow/picture.py $< $@,$(band_BUILD)/logs/picture.log)

band-route: $(band_BUILD)/6_final.gds $(band_VIEWS)/demb_band.lef \
	$(foreach corner,SS TT FF,$(band_VIEWS)/demb_band_$(corner).lib) $(band_BUILD)/band.png

demb: $(demb_BUILD)/2_floorplan.odb

demb-route: $(demb_BUILD)/6_final.gds

include flow/handoff.mk
include flow/drop.mk
include flow/cases.mk

check-floorplan: $(band_BUILD)/3_3_place_dp.odb
	@$(band_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $<

# CI: synthesis of both levels and the band through global placement and
# scan stitching, held to its constraints and floorplan
ci-flow: $(band_BUILD)/3_2_scan.odb $(demb_BUILD)/1_synth.v
	@$(call run,$(band_ENV) $(OPENROAD) flow/ci_checks.tcl,$(band_BUILD)/logs/ci_checks.log)
	@cat $(band_BUILD)/reports/ci_checks.rpt
	@$(band_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $(band_BUILD)/ci_legalized.odb

FORCE:

# profile revision: the patches in eco/ applied to a copy of rtl/
.PHONY: profile-rtl model proof ci
# Two makes of the release can run this at once, and the one that removed
# the folder stopped the other's stamp (missing input), so each patches a
# copy of its own and then replaces only the files whose content differs.
profile-rtl:
	@mkdir -p build/profile
	@work=$$(mktemp -d build/profile-rtl.XXXXXX) && \
	  cp -r rtl $$work/ && \
	  patch -d $$work -p1 -s --no-backup-if-mismatch < eco/profile_band.patch && \
	  patch -d $$work -p1 -s --no-backup-if-mismatch < eco/profile_top.patch && \
	  $(if $(SEGMENTS),sed -i 's/SEGMENTS = [0-9]*/SEGMENTS = $(SEGMENTS)/' $$work/rtl/demb_band.sv $$work/rtl/band_ctrl.sv $$work/rtl/demb_regs.sv &&) \
	  rsync -rc --delete $$work/rtl/ build/profile/rtl/; status=$$?; rm -rf $$work; exit $$status
	@echo "profile RTL in build/profile/rtl"

ifeq ($(VARIANT),profile)
$(band_BUILD)/stamps/1_synth $(demb_BUILD)/stamps/1_synth: profile-rtl
endif

model:
	$(PYTHON) model/test_model.py

proof:
	sh formal/run_proof.sh
	sh formal/run_replay.sh proof
	sh formal/run_replay.sh miter
	sh formal/run_replay.sh fault
	sh formal/run_gating.sh
	sh formal/run_gating.sh fault
	sh formal/run_gating.sh fault-rdata

# the floorplan check must reject a wrong top routing layer
check-floorplan-fault: $(band_BUILD)/3_2_scan.odb
	@if $(band_ENV) $(band_FLOORPLAN_ENV) TOP_LAYER=M7 $(OPENROAD_PY) scripts/check_floorplan.py $< \
		> $(band_BUILD)/reports/check_floorplan_fault.rpt 2>&1; then \
		echo "floorplan check passed a wrong top layer"; exit 1; \
	else \
		grep FAIL $(band_BUILD)/reports/check_floorplan_fault.rpt; \
		echo "floorplan check rejects a wrong top layer, as it must"; \
	fi

ci:
	@THREADS=$(THREADS) bash scripts/ci.sh

# make signoff for both revisions from this checkout, side by side
.PHONY: release
release:
	@bash scripts/release.sh $(THREADS)

# the project's own checks on the routed levels; each *-fault target shows a
# check rejecting a bad input
.PHONY: signoff own-checks check-levels check-levels-fault scan-shift scan-shift-fault \
	xcheck xcheck-fault flat-timing flat-timing-fault idle-power idle-power-fault outline band-power top-drop top-drop-fault \
	pin-slew pin-slew-fault
OWN_CHECKS = check-levels check-levels-fault scan-shift scan-shift-fault xcheck xcheck-fault \
	flat-timing flat-timing-fault idle-power idle-power-fault outline band-power top-drop top-drop-fault \
	handoff-sdc-fault pin-slew pin-slew-fault $(if $(filter profile,$(VARIANT)),check-frozen check-frozen-fault)

# the profile fills the base's outline to about 55%
check-levels: $(band_BUILD)/6_final.odb $(demb_BUILD)/6_final.odb
	@$(OPENROAD_PY) scripts/check_levels.py $(band_BUILD)/6_final.odb $(if $(filter profile,$(VARIANT)),--util-target 55)
	@$(OPENROAD_PY) scripts/check_levels.py $(demb_BUILD)/6_final.odb

check-levels-fault: $(band_BUILD)/3_3_place_dp.odb $(demb_BUILD)/2_floorplan.odb
	@mkdir -p build/checks/$(VARIANT)
	@sed 's/^SLVT_MAX_PCT = .*/SLVT_MAX_PCT = 1/' flow/settings.mk > build/checks/$(VARIANT)/settings_fault.mk
	@for fault in "utilization|$(band_BUILD)/3_3_place_dp.odb --util-target 75" \
		"slvt share|$(band_BUILD)/3_3_place_dp.odb --settings build/checks/$(VARIANT)/settings_fault.mk" \
		"channel|$(demb_BUILD)/2_floorplan.odb --channel-max 10" \
		"pins inputs|$(band_BUILD)/3_3_place_dp.odb --misplace-pin in_valid" \
		"pins others|$(demb_BUILD)/2_floorplan.odb --misplace-pin reg_req"; do \
	  check=$${fault%%|*}; \
	  if $(OPENROAD_PY) scripts/check_levels.py $${fault#*|} > build/checks/$(VARIANT)/fault.log 2>&1; then \
	    echo "level check passed a bad input ($$check)"; exit 1; fi; \
	  grep "^FAIL $$check" build/checks/$(VARIANT)/fault.log || { echo "no FAIL for $$check"; exit 1; }; \
	done; echo "level checks reject every bad input, as they must"

scan-shift: $(band_BUILD)/6_final.v $(demb_BUILD)/6_final.v
	@bash scripts/scan_shift.sh band
	@bash scripts/scan_shift.sh demb

scan-shift-fault: $(band_BUILD)/6_final.v
	@bash scripts/scan_shift.sh band --fault

# slew at every pin of the routed top, the bands' pins included, at SS and FF
PIN_SLEW = $(demb_ENV) PIN_SLEW_ODB=$(demb_BUILD)/6_final.odb PIN_SLEW_SPEF=$(demb_BUILD)/6_final.spef

pin-slew: $(demb_BUILD)/6_final.odb $(demb_BUILD)/6_final.spef
	@mkdir -p build/checks/$(VARIANT)
	@$(PIN_SLEW) PIN_SLEW_LIMIT_PS=320 $(OPENROAD) scripts/pin_slew.tcl > build/checks/$(VARIANT)/pin_slew.log 2>&1; \
	  grep -E '^(pin-slew|  over|PASS|FAIL)' build/checks/$(VARIANT)/pin_slew.log; \
	  grep -q '^PASS pin slew$$' build/checks/$(VARIANT)/pin_slew.log

# the same check at a 20 ps limit, which every band pin exceeds
pin-slew-fault: $(demb_BUILD)/6_final.odb $(demb_BUILD)/6_final.spef
	@mkdir -p build/checks/$(VARIANT)
	@$(PIN_SLEW) PIN_SLEW_LIMIT_PS=20 $(OPENROAD) scripts/pin_slew.tcl > build/checks/$(VARIANT)/pin_slew_fault.log 2>&1; \
	  if grep -q '^PASS pin slew$$' build/checks/$(VARIANT)/pin_slew_fault.log; then \
	    echo "pin slew check passed a 20 ps limit"; exit 1; fi; \
	  grep -q '^FAIL pin slew$$' build/checks/$(VARIANT)/pin_slew_fault.log || { tail -5 build/checks/$(VARIANT)/pin_slew_fault.log; exit 1; }; \
	  grep '^pin-slew' build/checks/$(VARIANT)/pin_slew_fault.log; echo "pin slew check rejects a 20 ps limit, as it must"

xcheck:
	@bash scripts/xcheck.sh

xcheck-fault:
	@bash scripts/xcheck.sh --fault

flat-timing: $(band_BUILD)/6_final.spef $(demb_BUILD)/6_final.spef
	@for run in "func SS" "func FF" "shift SS" "shift FF"; do THREADS=$(TOOL_THREADS) bash scripts/flat_timing.sh $$run || exit 1; done

flat-timing-fault: $(band_BUILD)/6_final.spef $(demb_BUILD)/6_final.spef
	@mkdir -p build/flat/$(VARIANT)
	@THREADS=$(TOOL_THREADS) bash scripts/flat_timing.sh func SS --fault spef > build/flat/$(VARIANT)/fault.log 2>&1; \
	if grep '^FAIL u_band3 has [1-9][0-9]* unannotated' build/flat/$(VARIANT)/fault.log; then \
	  echo "flat timing rejects a band without parasitics, as it must"; \
	else tail -3 build/flat/$(VARIANT)/fault.log; echo "flat timing passed a band without parasitics"; exit 1; fi

idle-power: $(band_BUILD)/6_final.odb $(band_BUILD)/6_final.spef $(demb_BUILD)/6_final.odb $(demb_BUILD)/6_final.spef
	@THREADS=$(TOOL_THREADS) bash scripts/idle_power.sh band
	@THREADS=$(TOOL_THREADS) bash scripts/idle_power.sh demb

idle-power-fault: $(band_BUILD)/6_final.odb $(band_BUILD)/6_final.spef
	@mkdir -p build/power
	@THREADS=$(TOOL_THREADS) bash scripts/idle_power.sh band --fault-window > build/power/$(VARIANT)-fault.log 2>&1; \
	if grep '^FAIL idle cell power' build/power/$(VARIANT)-fault.log; then \
	  echo "idle power check rejects the full-load window, as it must"; \
	else tail -3 build/power/$(VARIANT)-fault.log; echo "idle power check passed the full-load window as idle"; exit 1; fi

outline: $(band_BUILD)/6_final.odb $(demb_BUILD)/6_final.odb
	@$(OPENROAD_PY) scripts/outline.py $(band_BUILD)/6_final.odb $(demb_BUILD)/6_final.odb

# the top must carry the band's measured power in its drop analysis
band-power: build/signoff/band-$(VARIANT)/report.json
	@$(PYTHON) scripts/check_band_power.py $(call signoff_config,demb) $<

# each revision has its own sign-off configuration
signoff_config = signoff/$(1)$(if $(filter profile,$(VARIANT)),_profile).toml

# The band's own run is made once, not on every check that reads it. Its
# status stands: SIGNOFF FAIL fails the target, and the report is kept, so
# that `make signoff` reads its verdict without running it again.
.PRECIOUS: build/signoff/band-$(VARIANT)/report.json
build/signoff/band-$(VARIANT)/report.json: | band-route
	signoff run $(call signoff_config,band) -j $(THREADS)

# a level's verdict from its sign-off report: SIGNOFF PASS and SIGNOFF OPEN
# (all that failed is on the pending list) pass; any other verdict, or a
# report without one, fails
verdict = $(PYTHON) -c 'import json, sys; v = str(json.load(open(sys.argv[1])).get("verdict", "none")); print("sign-off verdict of", sys.argv[1] + ":", v); sys.exit(v.replace("SIGNOFF ", "") not in ("PASS", "OPEN"))'

# Every level from a clean checkout to GDS, the sign-off command on the top
# and the project's own checks side by side, then the top's drop, which reads
# the activity of the top's sign-off run. Each check runs with its fault
# target in one job, since the two share a work folder; every check runs
# and the failures are listed. The layouts are brought up to date first and
# in one job, since four checks finding a stale stage would each build it.
OWN_UNITS = check-levels scan-shift xcheck flat-timing idle-power outline band-power \
	handoff-sdc pin-slew $(if $(filter profile,$(VARIANT)),check-frozen)
OWN_JOBS = 4
OWN_THREADS = 2
OWN_DIR = build/checks/$(VARIANT)/own

own-%:
	@mkdir -p $(OWN_DIR)
	@for check in $* $*-fault; do \
	  case " $(OWN_CHECKS) " in *" $$check "*) ;; *) continue ;; esac; \
	  if $(MAKE) --no-print-directory $$check CHECK_THREADS=$(OWN_THREADS) > $(OWN_DIR)/$$check.log 2>&1; \
	  then echo "PASS $$check" | tee $(OWN_DIR)/$$check.result; \
	  else echo "FAIL $$check" | tee $(OWN_DIR)/$$check.result; tail -n 20 $(OWN_DIR)/$$check.log; fi; \
	done

signoff: views
	@$(MAKE) --no-print-directory band-route demb-route
	@$(MAKE) --no-print-directory build/signoff/band-$(VARIANT)/report.json || \
	  echo "the band's sign-off run failed; the top and the own checks still run, and its verdict is read at the end"
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/*.result $(OWN_DIR)/*.log
	@signoff run $(call signoff_config,demb) -j $(THREADS) > $(OWN_DIR)/signoff-demb.log 2>&1 & top=$$!; \
	  $(MAKE) --no-print-directory -j $(OWN_JOBS) --output-sync=target $(addprefix own-,$(OWN_UNITS)); \
	  wait $$top; top_status=$$?; cat $(OWN_DIR)/signoff-demb.log; \
	  $(MAKE) --no-print-directory own-top-drop CHECK_THREADS=$(THREADS); \
	  echo "own checks, $(VARIANT):"; cat $(OWN_DIR)/*.result; \
	  status=0; \
	  $(verdict) build/signoff/band-$(VARIANT)/report.json || status=1; \
	  echo "top sign-off run: exit $$top_status"; test $$top_status -eq 0 || status=1; \
	  test $$(cat $(OWN_DIR)/*.result | wc -l) -eq $(words $(OWN_CHECKS)) || status=1; \
	  ! grep -q '^FAIL' $(OWN_DIR)/*.result || status=1; \
	  exit $$status

# spare cells' count, area and leakage at TT on each routed level
.PHONY: spare-cost
spare-cost: $(band_BUILD)/6_final.spef $(demb_BUILD)/6_final.spef
	@$(band_ENV) SPARE_LIB_FILES="$(TYPICAL_LIBS)" SDC_FILE=constraints/band_func.sdc $(OPENROAD) scripts/spare_cost.tcl 2>&1 | grep -E '^(spare|leakage|FAIL)'
	@$(demb_ENV) SPARE_LIB_FILES="$(TYPICAL_LIBS) $(band_VIEWS)/demb_band_TT.lib" SDC_FILE=constraints/demb_func.sdc $(OPENROAD) scripts/spare_cost.tcl 2>&1 | grep -E '^(spare|leakage|FAIL)'

# a level's stage environment, for running a stage script by hand
env-%:
	@printf '%s\n' '$($*_ENV)'
