# Tool commands of releases 1.4.1, 1.5.1 and 1.6.1 (the SDR turn-round) and of release 1.3's timing at its
# trained taps

.PHONY: spare-timing spare-strobe sdr-signoff

# Sign-off timing of release 1.3's layout, in a partial run of its own
spare-timing: spare-layout
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only timing --out $(BUILD)/signoff/oatmeal_spare_timing \
	    > $(BUILD)/signoff/oatmeal_spare_timing.log 2>&1; \
	    status=$$?; tail -5 $(BUILD)/signoff/oatmeal_spare_timing.log; exit $$status

# Release 1.3's strobe windows, with the tap that its constraints time at each corner
spare-strobe: spare-views
	LAYOUT=$(LAYOUT) python3 checks/strobe_window.py --layout $(SPARE_FLOW)/final.odb \
	    --spef slow=$(SPARE_VIEWS)/oatmeal_chip_slow.spef --spef fast=$(SPARE_VIEWS)/oatmeal_chip_fast.spef \
	    --out $(SPARE_CHECKS)/strobe_window

# Releases 1.4.1, 1.5.1 and 1.6.1 from a clean checkout: 1.3's layout and the ECO of 1.4.1 on it beside the
# layouts of 1.5.1 and 1.6.1, their views, one whole sign-off after another with the power and IR runs
# beside them, 1.3's timing and strobe windows, and the own checks of the three parts one after another,
# since the first part's and the square part's checks write some reports to the same folders
sdr-signoff:
	+$(MAKE) walk-sources edge-sources dd-sources
	+$(MAKE) -j 3 edge-rebuild square-layout-only dd-layout-only
	@sha1sum $(SPARE_FLOW)/final.def $(EDGE_FLOW)/final.def $(SQUARE_FLOW)/final.def $(DD_FLOW)/final.def \
	    $(EDGE_FLOW)/final.gds $(SQUARE_FLOW)/final.gds $(DD_FLOW)/final.gds
	+$(MAKE) -j 3 edge-views square-views dd-views
	status=0; \
	$(MAKE) edge-signoff-run || status=1; \
	$(MAKE) -j 2 square-signoff-run square-ir || status=1; \
	$(MAKE) -j 2 dd-signoff-run dd-ir || status=1; \
	$(MAKE) spare-timing || status=1; \
	$(MAKE) spare-strobe || status=1; \
	$(MAKE) -k edge-checks square-checks dd-checks || status=1; \
	$(MAKE) dd-gatesim || status=1; \
	exit $$status
