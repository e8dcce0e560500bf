# hand-off views of both levels
HANDOFF = build/handoff/$(VARIANT)
views: band-route demb-route
	@mkdir -p $(HANDOFF)
	cp $(band_BUILD)/6_final.gds $(HANDOFF)/demb_band.gds
	cp $(band_VIEWS)/demb_band.lef $(band_VIEWS)/demb_band_*.lib $(HANDOFF)/
	cp $(band_BUILD)/6_final.v $(HANDOFF)/demb_band.v
	cp $(band_BUILD)/6_final.spef $(HANDOFF)/demb_band.spef
	cp $(demb_BUILD)/6_final.gds $(HANDOFF)/demb.gds
	cp $(demb_BUILD)/6_final.v $(HANDOFF)/demb.v
	cp $(demb_BUILD)/6_final.spef $(HANDOFF)/demb.spef
	cp constraints/band_func.sdc constraints/band_shift.sdc constraints/demb_func.sdc constraints/demb_shift.sdc $(HANDOFF)/
