# hand-off views of both levels, taken from the routed levels under
# HANDOFF_FROM (a copy of band-VARIANT and demb-VARIANT elsewhere can stand in)
HANDOFF = build/handoff/$(VARIANT)
HANDOFF_FROM = build
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

define handoff_level
$(1)_SOURCE = $(HANDOFF_FROM)/$(1)-$(VARIANT)
$(1)_OUT = $(HANDOFF)/$$($(1)_DESIGN)
$(1)_HANDOFF_ENV = $$($(1)_ENV) HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$$($(1)_SOURCE)
$(1)_HANDOFF_FILES = $$($(1)_OUT).gds $$($(1)_OUT).v $$($(1)_OUT).lef \
	$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_OUT)_$$(corner).lib $$($(1)_OUT)_$$(corner).spef \
	$$(foreach mode,$(HANDOFF_MODES),$$($(1)_OUT)_$$(mode)_$$(corner).sdc))

$$($(1)_OUT).gds: $$($(1)_SOURCE)/6_final.gds
	@mkdir -p $(HANDOFF)/logs
	cp $$< $$@

$$($(1)_OUT).v: $$($(1)_SOURCE)/6_final.v
	@mkdir -p $(HANDOFF)/logs
	cp $$< $$@

$$($(1)_OUT).lef: $$($(1)_SOURCE)/6_final.odb flow/handoff_views.tcl
	@echo "== $(1) hand-off abstract"
	@mkdir -p $(HANDOFF)/logs
	@$$(call run,$$($(1)_HANDOFF_ENV) VIEW_CORNER=abstract $(OPENROAD) flow/handoff_views.tcl,$(HANDOFF)/logs/$(1)_abstract.log)
endef

# the top is timed with the hand-off band's model of the same corner
handoff_block_libs = $(if $(filter demb,$(1)),$(band_OUT)_$(2).lib)

define handoff_corner
$$($(1)_OUT)_$(2).spef: $$($(1)_SOURCE)/6_final.odb flow/handoff_views.tcl constraints/$(1)_func.sdc $$(call handoff_block_libs,$(1),$(2))
	@echo "== $(1) hand-off timing model and parasitics $(2)"
	@mkdir -p $(HANDOFF)/logs
	@$$(call run,$$($(1)_HANDOFF_ENV) VIEW_CORNER=$(2) VIEW_LIB_FILES="$$(view_libs_$(2))" \
		VIEW_SDC_FILE=constraints/$(1)_func.sdc HANDOFF_BLOCK_LIBS="$$(call handoff_block_libs,$(1),$(2))" \
		$(OPENROAD) flow/handoff_views.tcl,$(HANDOFF)/logs/$(1)_views_$(2).log)

$$($(1)_OUT)_$(2).lib: $$($(1)_OUT)_$(2).spef
endef

# The SDC is written with the sign-off tool's port budget references
# resolved, then read back in a session of its own without that tool's
# procedures, where it must give the slack of the project's constraints,
# worst of all paths and of the port paths.
define handoff_mode
$$($(1)_OUT)_$(3)_$(2).sdc: $$($(1)_OUT)_$(2).spef constraints/$(1)_$(3).sdc flow/handoff_sdc.tcl
	@echo "== $(1) hand-off constraints $(3) $(2)"
	@$$(call run,$$($(1)_HANDOFF_ENV) VIEW_CORNER=$(2) VIEW_LIB_FILES="$$(view_libs_$(2))" \
		HANDOFF_BLOCK_LIBS="$$(call handoff_block_libs,$(1),$(2))" HANDOFF_MODE=$(3) \
		PROJECT_SDC=constraints/$(1)_$(3).sdc HANDOFF_SDC=$$@ HANDOFF_SPEF=$$< \
		HANDOFF_SLACK=$(HANDOFF)/logs/$(1)_sdc_$(3)_$(2).slack \
		$(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF)/logs/$(1)_sdc_$(3)_$(2).log)
	@$$(call run,$$($(1)_HANDOFF_ENV) VIEW_CORNER=$(2) VIEW_LIB_FILES="$$(view_libs_$(2))" \
		HANDOFF_BLOCK_LIBS="$$(call handoff_block_libs,$(1),$(2))" HANDOFF_MODE=$(3) HANDOFF_READ_BACK=1 \
		PROJECT_SDC=constraints/$(1)_$(3).sdc HANDOFF_SDC=$$@ HANDOFF_SPEF=$$< \
		HANDOFF_SLACK=$(HANDOFF)/logs/$(1)_sdc_$(3)_$(2).slack \
		$(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF)/logs/$(1)_sdc_$(3)_$(2)_read_back.log)
	@grep -h '^slack setup\|^slack hold' $(HANDOFF)/logs/$(1)_sdc_$(3)_$(2)_read_back.log
endef

$(foreach level,band demb,$(eval $(call handoff_level,$(level))))
$(foreach level,band demb,$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_corner,$(level),$(corner)))\
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(corner),$(mode))))))

views: $(band_HANDOFF_FILES) $(demb_HANDOFF_FILES)
	@echo "hand-off views of both levels in $(HANDOFF)"

# the read back must reject a hand-off SDC whose input budgets are 50 ps late
.PHONY: handoff-sdc-fault
handoff-sdc-fault: $(band_OUT)_func_SS.sdc
	@awk '/^set_input_delay/ { for (i = 1; i < NF; i++) if ($$i == "-max") $$(i + 1) += 50 } { print }' \
		$< > $(HANDOFF)/logs/band_func_SS_fault.sdc
	@if $(band_HANDOFF_ENV) VIEW_CORNER=SS VIEW_LIB_FILES="$(view_libs_SS)" HANDOFF_BLOCK_LIBS= HANDOFF_MODE=func \
		HANDOFF_READ_BACK=1 PROJECT_SDC=constraints/band_func.sdc HANDOFF_SDC=$(HANDOFF)/logs/band_func_SS_fault.sdc \
		HANDOFF_SPEF=$(band_OUT)_SS.spef HANDOFF_SLACK=$(HANDOFF)/logs/band_sdc_func_SS.slack \
		$(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/logs/band_sdc_fault.log 2>&1; then \
	  echo "read back passed a hand-off SDC with late inputs"; exit 1; fi
	@grep -q 'differs from' $(HANDOFF)/logs/band_sdc_fault.log \
		|| { tail -8 $(HANDOFF)/logs/band_sdc_fault.log; echo "read back failed for another reason"; exit 1; }
	@grep '^slack input setup\|differs from' $(HANDOFF)/logs/band_sdc_fault.log
	@echo "read back rejects a hand-off SDC with late inputs, as it must"

# SRAM placement and power grid of the profile against the base, which the
# frozen check of sign-off does not compare on their own
FROZEN_START = build/$(1)-base/6_final.odb
FROZEN_FINAL = build/$(1)-profile/6_final.odb
FROZEN_SCRATCH = build/checks/profile/frozen
.PHONY: check-frozen check-frozen-fault

check-frozen: $(foreach level,band demb,$(call FROZEN_START,$(level)) $(call FROZEN_FINAL,$(level)))
	@mkdir -p $(FROZEN_SCRATCH)
	@failed=0; for pair in $(foreach level,band demb,"$(call FROZEN_START,$(level)) $(call FROZEN_FINAL,$(level))"); do \
	  $(OPENROAD_PY) scripts/check_frozen.py $$pair > $(FROZEN_SCRATCH)/check.log 2>&1 || failed=1; \
	  grep -v '^\[INFO\|^\[WARNING ORD-0039' $(FROZEN_SCRATCH)/check.log; \
	done; exit $$failed

# one macro, one strap, then one spare cell moved in a copy of each level's start
check-frozen-fault: $(foreach level,band demb,$(call FROZEN_START,$(level)))
	@mkdir -p $(FROZEN_SCRATCH)
	@for fault in $(foreach level,band demb,"$(level) macro $(call FROZEN_START,$(level))" "$(level) strap $(call FROZEN_START,$(level))" "$(level) spare $(call FROZEN_START,$(level))"); do \
	  set -- $$fault; log=$(FROZEN_SCRATCH)/$$1_$$2.log; \
	  $(OPENROAD_PY) scripts/check_frozen.py --move $$2 $$3 $(FROZEN_SCRATCH)/$$1_$$2.odb > $$log 2>&1 \
	    || { tail -5 $$log; echo "no moved $$2 written ($$1)"; exit 1; }; \
	  if $(OPENROAD_PY) scripts/check_frozen.py $$3 $(FROZEN_SCRATCH)/$$1_$$2.odb >> $$log 2>&1; then \
	    echo "frozen check passed a moved $$2 ($$1)"; exit 1; fi; \
	  want=$$(case $$2 in macro) echo "FAIL macros" ;; spare) echo "FAIL spares" ;; *) echo "FAIL grid" ;; esac); \
	  grep -q "^$$want" $$log || { tail -8 $$log; echo "no '$$want' for a moved $$2 ($$1)"; exit 1; }; \
	  grep '^FAIL\|^     ' $$log; \
	  rm -f $(FROZEN_SCRATCH)/$$1_$$2.odb; \
	done; echo "frozen check rejects every moved macro, strap and spare cell, as it must"
