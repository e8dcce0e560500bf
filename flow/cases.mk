# Metal-only ECO cases on the base revision's released levels. Each case in
# tests/cases/LEVEL_NAME holds an RTL change (rtl.patch), the gate-level
# change that makes it with spare cells (change.tcl) and its sign-off
# configuration, whose frozen table starts from the released database.
CASES = $(notdir $(wildcard tests/cases/*))
CASE_CHECKS = frozen,equiv,routing,timing
case_level = $(firstword $(subst _, ,$(1)))

.PHONY: eco-cases $(addprefix eco-case-,$(CASES))
eco-cases: $(addprefix eco-case-,$(CASES))

define case_rules
build/cases/$(1)/rtl.done: tests/cases/$(1)/rtl.patch $$(wildcard rtl/*.sv)
	@rm -rf build/cases/$(1)/rtl
	@mkdir -p build/cases/$(1)
	@cp -r rtl build/cases/$(1)/
	@patch -d build/cases/$(1) -p1 -s --no-backup-if-mismatch < $$<
	@touch $$@

# the changed RTL's synthesis, which sign-off's equivalence compares against
build/cases/$(1)/1_synth.v: build/cases/$(1)/rtl.done flow/synth.tcl
	@echo "== $(1) synthesis of the changed RTL"
	@mkdir -p build/cases/$(1)/reports
	@$$(call run,$$($(call case_level,$(1))_ENV) STAGE_DIR=build/cases/$(1) REPORT_DIR=build/cases/$(1)/reports \
		RTL_FILES="$$(addprefix build/cases/$(1)/,$$($(call case_level,$(1))_FILES))" yosys -c flow/synth.tcl,build/cases/$(1)/synth.log)

# the change on the released database
build/cases/$(1)/6_final.odb: $$($(call case_level,$(1))_BUILD)/6_final.odb tests/cases/$(1)/change.tcl flow/eco_metal.tcl flow/guides.tcl flow/route_round.tcl flow/extract.tcl flow/settings.mk
	@echo "== $(1) metal-only change"
	@mkdir -p build/cases/$(1)
	@$$(call run,$$($(call case_level,$(1))_ENV) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_DIR=build/cases/$(1) ECO_CHANGE=tests/cases/$(1)/change.tcl \
		$(OPENROAD) flow/eco_metal.tcl,build/cases/$(1)/eco_metal.log)
	@cat build/cases/$(1)/eco_metal.rpt

build/cases/$(1)/6_final.gds: build/cases/$(1)/6_final.odb flow/stream.py $$(if $$(filter demb,$(call case_level,$(1))),$$(band_BUILD)/6_final.gds)
	@$$(call run,$(PYTHON_EXE) flow/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt build/cases/$(1)/6_final.def $$@ \
		$$($(call case_level,$(1))_DESIGN) \
		-- $(TECH_LEF) $(SC_LEFS) $$(foreach m,$$($(call case_level,$(1))_MACROS),$(PLATFORM_DIR)/lef/$$(m).lef) \
		$$(if $$(filter demb,$(call case_level,$(1))),$$(band_BUILD)/views/demb_band.lef) \
		-- $(CELL_GDS) $$(if $$(filter demb,$(call case_level,$(1))),$$(band_BUILD)/6_final.gds),build/cases/$(1)/stream.log)

# a case passes when sign-off's frozen, equivalence, routing and timing pass
eco-case-$(1): build/cases/$(1)/1_synth.v build/cases/$(1)/6_final.gds
	@signoff run tests/cases/$(1)/signoff.toml --only $(CASE_CHECKS) -j $(THREADS) \
		--out build/signoff-cases/$(1) > build/cases/$(1)/signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL|OPEN|N/A) ' build/cases/$(1)/signoff.log; tail -n 1 build/cases/$(1)/signoff.log; \
	  grep -q '^SIGNOFF PARTIAL' build/cases/$(1)/signoff.log && ! grep -qE '^(FAIL|OPEN) ' build/cases/$(1)/signoff.log
endef

ifeq ($(VARIANT),base)
$(foreach case,$(CASES),$(eval $(call case_rules,$(case))))
endif
