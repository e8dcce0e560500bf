# The top's static drop with each band's current at the top's via arrays over
# its supply pins, and the top's own cells and edge SRAMs at full load, with
# the activity of the top's sign-off run. No input is a prerequisite, so that
# no layout stage is rebuilt, and a missing one fails the check.
DROP_ODB ?= $(demb_BUILD)/6_final.odb
DROP_OUT = build/drop/$(VARIANT)
DROP_ARGS = --config $(call signoff_config,demb) --spef $(demb_BUILD)/6_final.spef \
	--libs "$(TYPICAL_LIBS) $(LIB_DIR)/fakeram_32x46.lib $(band_VIEWS)/demb_band_TT.lib" \
	--activity build/signoff/demb-$(VARIANT)/activity/activity.tcl

.PHONY: top-drop top-drop-fault

top-drop:
	@mkdir -p $(DROP_OUT)
	@$(OPENROAD_PY) scripts/top_drop.py $(DROP_ODB) $(DROP_ARGS) --out $(DROP_OUT) > $(DROP_OUT)/top_drop.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(DROP_OUT)/top_drop.log; \
	  test $$status -eq 0 && test $$(grep -cE "^PASS (VDD|VSS) " $(DROP_OUT)/top_drop.log) -eq 2

top-drop-fault:
	@mkdir -p $(DROP_OUT)/fault
	@if $(OPENROAD_PY) scripts/top_drop.py $(DROP_ODB) $(DROP_ARGS) --out $(DROP_OUT)/fault --fault single-attach \
	  > $(DROP_OUT)/fault.log 2>&1; then \
	  echo "top drop check passed the bands' single attach"; exit 1; fi
	@grep -E "^FAIL VDD [0-9.]+%" $(DROP_OUT)/fault.log || { echo "no VDD figure for the single attach"; exit 1; }
	@echo "top drop check rejects the bands' single attach, as it must"
