# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of the routed block
# ---------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_timing.tcl

export HANDOFF_DIR

HANDOFF_VIEWS := $(HANDOFF_DIR)/mcb.gds \
                 $(HANDOFF_DIR)/block.done \
                 $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/timing_%.done)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_DIR)/mcb*

# ---------------------------------------------------------------------------
# Input hash
# ---------------------------------------------------------------------------

# The views follow the stamp of the last layout stage, which changes with
# every input of the layout, and their own scripts and constraints.
$(HANDOFF_DIR)/handoff.hash: $(STAMPS)/finish.done FORCE
	$(call write_hash,$(STAMPS)/finish.done $(FLOW_SETUP) $(HANDOFF_SCRIPTS) $(SDC),$(STAGE_SETTINGS) HANDOFF_CORNERS=$(HANDOFF_CORNERS))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/mcb.gds: $(HANDOFF_DIR)/handoff.hash
	cp $(FLOW_BUILD)/6_final.gds $@

# mcb.v, mcb_CORNER.spef, mcb_func.sdc, mcb_shift.sdc and mcb.lef
$(HANDOFF_DIR)/block.done: $(HANDOFF_DIR)/handoff.hash
	rm -f $@
	$(call pnr_run,flow/handoff.tcl) > $(HANDOFF_DIR)/block.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/block.log; exit 1; }
	cp $< $@

# mcb_CORNER.lib, each corner in a session of its own
$(HANDOFF_DIR)/timing_%.done: $(HANDOFF_DIR)/block.done
	rm -f $@
	HANDOFF_CORNER=$* $(call pnr_run,flow/handoff_timing.tcl) > $(HANDOFF_DIR)/timing_$*.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/timing_$*.log; exit 1; }
	cp $(HANDOFF_DIR)/handoff.hash $@
