# Tool commands of the edge ECO (release 1.4)

EDGE_FLOW := $(EDGE_DIR)/flow

ifneq ($(FLOW_DIR),$(EDGE_FLOW))

# Synthesize the twice-patched RTL with the synthesis script of 1.1
$(eval $(call content_stamp,edge_synth,$(EDGE_RTL_FILES) $(FLOW_SDC) tools/synth.tcl))
$(STAMPS)/edge_synth.sha: $(EDGE_DIR)/sources.txt
$(EDGE_FLOW)/synth.v: $(STAMPS)/edge_synth.sha
	@mkdir -p $(EDGE_FLOW)
	@echo "edge: synthesis"
	@$(SYNTHESIS) tools/synth.tcl $@ $(EDGE_RTL_FILES) > $(EDGE_FLOW)/synth.log 2>&1 \
	    || (tail -30 $(EDGE_FLOW)/synth.log; exit 1)

.PHONY: edge-synth
edge-synth: $(EDGE_FLOW)/synth.v

endif
