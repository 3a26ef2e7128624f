# ---------------------------------------------------------------------------
# eco_checks.mk : clock, hold-buffer and offset checks of the ECO
# ---------------------------------------------------------------------------

ECO_GROUPS      := $(ECO_BUILD)/3_offset_groups.tcl
ECO_CHECK_FLOW   = $(ECO_FLOW) CHECK_STAGE=6_final BIST_BASE_GROUPS=$(FLOW_BUILD)/3_offset_groups.tcl
ECO_OFFSET_TEXT  = OFFSET_TITLE="Ljutomer-MCB revision 1.1 clock offsets" OFFSET_CHECK_TARGET=eco-check-timing
ECO_SIGNOFF_OUT ?= build/signoff/mcb_eco

.PHONY: eco-check-timing eco-offset-table

# ---------------------------------------------------------------------------
# Offset groups
# ---------------------------------------------------------------------------

# The 1.0 groups with each new register added by its kind, found on the final
# ECO database. The list is made on every call, because it takes a second,
# and then once on each damaged copy, each of which must fail.
$(ECO_GROUPS): $(ECO_STAMPS)/finish.done FORCE
	$(ECO_CHECK_FLOW) $(call pnr_run,scripts/eco_offset_groups.tcl)
	@set -e; for case in $(sort $(wildcard tests/cases/eco_offset_groups_*.tcl)); do \
	    item=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$item" ] || { echo "$$case: names no expected item"; exit 1; }; \
	    if CHECK_CASE=$$case $(ECO_CHECK_FLOW) $(call pnr_run,scripts/eco_offset_groups.tcl) > $(ECO_BUILD)/case.log 2>&1; then \
	        echo "$$case: passed, a failure of $$item was expected"; exit 1; \
	    fi; \
	    grep -q "^FAIL  $$item " $(ECO_BUILD)/case.log \
	        || { echo "$$case: did not fail on $$item"; tail -5 $(ECO_BUILD)/case.log; exit 1; }; \
	    echo "$$case: fails on $$item as expected"; \
	done

# ---------------------------------------------------------------------------
# Clock, hold-buffer and offset scripts
# ---------------------------------------------------------------------------

# The 1.0 scripts on the final ECO database, each with the 1.0 cases and the
# ECO's own. A failed script does not stop the others. A case is also listed
# as inconclusive where the unedited database already fails on its item.
eco-check-timing: $(ECO_GROUPS)
	@status=0; for check in $(TIMING_CHECKS); do \
	    OFFSET_TABLE=$(ECO_BUILD)/offsets_router.rst $(ECO_OFFSET_TEXT) $(ECO_CHECK_FLOW) \
	        $(call pnr_run,scripts/$$check.tcl) 2>&1 | tee $(ECO_BUILD)/$$check.log; \
	    if [ $${PIPESTATUS[0]} -ne 0 ]; then echo "eco-check-timing: $$check failed"; status=1; fi; \
	    for case in tests/cases/$${check}_*.tcl tests/cases/eco_$${check}_*.tcl; do \
	        [ -e $$case ] || continue; \
	        item=$$(sed -n 's/^# expect: //p' $$case); \
	        [ -n "$$item" ] || { echo "$$case: names no expected item"; status=1; continue; }; \
	        if CHECK_CASE=$$case $(ECO_CHECK_FLOW) $(call pnr_run,scripts/$$check.tcl) > $(ECO_BUILD)/case.log 2>&1; then \
	            echo "$$case: passed, a failure of $$item was expected"; status=1; continue; \
	        fi; \
	        if ! grep -q "FAIL.*$$item" $(ECO_BUILD)/case.log; then \
	            echo "$$case: did not fail on $$item"; tail -5 $(ECO_BUILD)/case.log; status=1; continue; \
	        fi; \
	        if grep -q "FAIL.*$$item" $(ECO_BUILD)/$$check.log; then \
	            echo "$$case: inconclusive, the unedited database fails on $$item too"; status=1; continue; \
	        fi; \
	        echo "$$case: fails on $$item as expected"; \
	    done; \
	done; \
	exit $$status

# The ECO's offset table, timed with its sign-off run's parasitics. The 1.0
# table stays in doc/offsets.rst.
eco-offset-table: $(ECO_GROUPS)
	@test -d $(ECO_SIGNOFF_OUT)/parasitics || { echo "eco-offset-table: no sign-off parasitics in $(ECO_SIGNOFF_OUT)"; exit 1; }
	CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics OFFSET_TABLE=doc/offsets_eco.rst $(ECO_OFFSET_TEXT) $(ECO_CHECK_FLOW) \
	    $(call pnr_run,scripts/offset_table.tcl)
