# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of the routed block
# ---------------------------------------------------------------------------

HANDOFF_BUILD ?= $(FLOW_BUILD)
HANDOFF_DIR   ?= build/handoff
HANDOFF_SDC   := $(SDC)
HANDOFF_STAMP := $(HANDOFF_BUILD)/stamps/finish.done

# The checks expect the ports of this top
HANDOFF_RTL_TOP := rtl/mcb.sv

HANDOFF_CORNERS := slow typ fast
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_timing.tcl

# Layout folder and constraints of the flow scripts
HANDOFF_FLOW := FLOW_BUILD=$(HANDOFF_BUILD) FLOW_SDC=$(word 1,$(HANDOFF_SDC)) \
                FLOW_SHIFT_SDC=$(word 2,$(HANDOFF_SDC))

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

# The views follow the final database and GDS themselves, not only the stamp
# of the last stage, because a layout rebuilt from the same inputs keeps its
# stamp but need not be the same layout. Their own scripts and constraints
# count too.
HANDOFF_SOURCES := $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_BUILD)/6_final.gds

$(HANDOFF_DIR)/handoff.hash: $(HANDOFF_STAMP) FORCE
	$(call write_hash,$(HANDOFF_STAMP) $(HANDOFF_SOURCES) $(FLOW_SETUP) $(HANDOFF_SCRIPTS) $(HANDOFF_SDC),$(PNR_VERSION) HANDOFF_CORNERS=$(HANDOFF_CORNERS))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/mcb.gds: $(HANDOFF_DIR)/handoff.hash
	cp $(HANDOFF_BUILD)/6_final.gds $@

# mcb.v, mcb_CORNER.spef, mcb_func.sdc, mcb_shift.sdc and mcb.lef
$(HANDOFF_DIR)/block.done: $(HANDOFF_DIR)/handoff.hash
	rm -f $@
	$(HANDOFF_FLOW) $(call pnr_run,flow/handoff.tcl) > $(HANDOFF_DIR)/block.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/block.log; exit 1; }
	cp $< $@

# mcb_CORNER.lib, each corner in a session of its own
$(HANDOFF_DIR)/timing_%.done: $(HANDOFF_DIR)/block.done
	rm -f $@
	HANDOFF_CORNER=$* $(HANDOFF_FLOW) $(call pnr_run,flow/handoff_timing.tcl) > $(HANDOFF_DIR)/timing_$*.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/timing_$*.log; exit 1; }
	cp $(HANDOFF_DIR)/handoff.hash $@

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# The views are read back by open tools, apart from the router that wrote
# them: the GDS in KLayout, the rest in OpenROAD, one corner a session.
HANDOFF_READER   = openroad -no_init -threads $(PNR_THREADS) -exit
HANDOFF_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
HANDOFF_CHECKS   = gds views $(HANDOFF_CORNERS:%=timing:%)
HANDOFF_FILES    = mcb.gds mcb.lef mcb.v mcb_func.sdc mcb_shift.sdc \
                   $(foreach corner,$(HANDOFF_CORNERS),mcb_$(corner).spef mcb_$(corner).lib)
HANDOFF_CASES    = $(sort $(wildcard tests/cases/handoff_*.tcl tests/cases/handoff_*.py))
HANDOFF_CASE_DIR = $(HANDOFF_DIR)/case
HANDOFF_PORTS    = FLOW_BUILD=$(HANDOFF_BUILD) CHECK_RTL_TOP=$(HANDOFF_RTL_TOP)

# Words: views folder, check (gds, views or timing), corner
handoff_check = case $(2) in \
    gds)    $(PYTHON_EXE) scripts/check_handoff_gds.py $(1)/mcb.gds $(HANDOFF_BUILD)/6_final.def $(HANDOFF_SRAM_GDS) ;; \
    views)  HANDOFF_DIR=$(1) $(HANDOFF_PORTS) $(HANDOFF_READER) scripts/check_handoff_views.tcl ;; \
    timing) HANDOFF_DIR=$(1) CHECK_CORNER=$(3) $(HANDOFF_PORTS) $(HANDOFF_READER) scripts/check_handoff_timing.tcl ;; \
    *)      echo "no check $(2)"; false ;; \
    esac

.PHONY: check-handoff

# Every check on the views, then once on each damaged copy that tests/cases
# describes. A case links the views into a folder of its own, replaces the
# one that it damages and must fail on the item that it names. A failure
# does not stop the other checks.
check-handoff: handoff
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	    log=$(HANDOFF_DIR)/check_$${check/:/_}.log; \
	    $(call handoff_check,$(HANDOFF_DIR),$${check%%:*},$${check#*:}) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)  ' $$log || { echo "FAIL  $$check: no result, see $$log"; tail -5 $$log; status=1; }; \
	done; \
	for case in $(HANDOFF_CASES); do \
	    item=$$(sed -n 's/^# expect: //p' $$case); \
	    set -- $$(sed -n 's/^# check: //p' $$case); \
	    if [ -z "$$item" ] || [ -z "$$1" ]; then echo "$$case: names no expected item or check"; status=1; continue; fi; \
	    rm -rf $(HANDOFF_CASE_DIR); mkdir -p $(HANDOFF_CASE_DIR); \
	    for view in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_CASE_DIR)/$$view; done; \
	    if [ "$${case##*.}" = py ]; then damage="$(PYTHON_EXE)"; else damage=tclsh; fi; \
	    if ! $$damage $$case $(HANDOFF_CASE_DIR) > $(HANDOFF_DIR)/case.log 2>&1; then \
	        echo "$$case: the views could not be damaged"; tail -5 $(HANDOFF_DIR)/case.log; status=1; continue; \
	    fi; \
	    if $(call handoff_check,$(HANDOFF_CASE_DIR),$$1,$$2) >> $(HANDOFF_DIR)/case.log 2>&1; then \
	        echo "$$case: passed, a failure of $$item was expected"; status=1; \
	    elif grep -q "^FAIL  $$item " $(HANDOFF_DIR)/case.log; then \
	        echo "$$case: fails on $$item as expected"; \
	    else \
	        echo "$$case: did not fail on $$item"; tail -5 $(HANDOFF_DIR)/case.log; status=1; \
	    fi; \
	done; \
	rm -rf $(HANDOFF_CASE_DIR); \
	exit $$status
