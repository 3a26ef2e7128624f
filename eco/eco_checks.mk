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

# ---------------------------------------------------------------------------
# Worst path and 1.0 wiring
# ---------------------------------------------------------------------------

# Both inputs are read where they stand, so the targets name no stamp and
# never rebuild a layout. Each output goes to ECO_PATH_WORK.
ECO_PATH_WORK   ?= build/eco_path
ECO_WIRING_BASE ?= $(FLOW_BUILD)/6_final.def
ECO_WIRING_ECO  ?= $(ECO_BUILD)/6_final.def

.PHONY: eco-path eco-wiring

# The ECO's worst setup path in both databases, each with its own sign-off
# parasitics, one session a database
eco-path:
	@mkdir -p $(ECO_PATH_WORK)
	CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics PATH_OUT=$(ECO_PATH_WORK)/path_1_0.rpt \
	    $(call pnr_run,scripts/eco_path.tcl) > $(ECO_PATH_WORK)/path_1_0.log 2>&1 \
	    || { tail -20 $(ECO_PATH_WORK)/path_1_0.log; exit 1; }
	CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics PATH_OUT=$(ECO_PATH_WORK)/path_eco.rpt $(ECO_FLOW) \
	    $(call pnr_run,scripts/eco_path.tcl) > $(ECO_PATH_WORK)/path_eco.log 2>&1 \
	    || { tail -20 $(ECO_PATH_WORK)/path_eco.log; exit 1; }
	@grep -h "^eco_path:" $(ECO_PATH_WORK)/path_1_0.log $(ECO_PATH_WORK)/path_eco.log

# 1.0 nets whose wiring the ECO changed, with each net of the worst path
# by layer. The check fails when a 1.0 net whose connections the ECO kept
# has changed wiring and is not on the release list, and when sign-off's
# nets_rerouted differs from the removed, reconnected, released and new
# nets. It then runs once on a copy of the final DEF with one held run
# moved by a track, and once on each damaged DEF in tests/cases, each of
# which must fail on the message that it names.
ECO_PATH_NETS ?= _019487_ net27798 net27799 net26085
ECO_WIRING_MOVED := tests/cases/eco_wiring_moved_run.txt

eco-wiring:
	@mkdir -p $(ECO_PATH_WORK)
	python3 scripts/eco_wiring.py $(ECO_WIRING_BASE) $(ECO_WIRING_ECO) --released $(ECO_RELEASED) \
	    --signoff-report $(ECO_SIGNOFF_OUT)/report.json --nets $(ECO_PATH_WORK)/wiring_nets.tsv \
	    $(ECO_PATH_NETS:%=--show %) | tee $(ECO_PATH_WORK)/wiring.txt; exit $${PIPESTATUS[0]}
	@set -e; net=$$(sed -n 's/^# net: //p' $(ECO_WIRING_MOVED)); message=$$(sed -n 's/^# expect: //p' $(ECO_WIRING_MOVED)); \
	[ -n "$$net" ] && [ -n "$$message" ] || { echo "$(ECO_WIRING_MOVED): names no net or message"; exit 1; }; \
	python3 scripts/eco_wiring_damage.py $(ECO_WIRING_ECO) $$net 480 420 $(ECO_PATH_WORK)/moved_run.def; \
	if python3 scripts/eco_wiring.py $(ECO_WIRING_BASE) $(ECO_PATH_WORK)/moved_run.def --released $(ECO_RELEASED) \
	    > $(ECO_PATH_WORK)/case.log 2>&1; then \
	    echo "$(ECO_WIRING_MOVED): passed, a failure was expected"; exit 1; \
	fi; \
	grep -qF "$$message" $(ECO_PATH_WORK)/case.log \
	    || { echo "$(ECO_WIRING_MOVED): did not fail on '$$message'"; tail -5 $(ECO_PATH_WORK)/case.log; exit 1; }; \
	echo "$(ECO_WIRING_MOVED): fails as expected: $$(grep -F "$$message" $(ECO_PATH_WORK)/case.log)"; \
	rm -f $(ECO_PATH_WORK)/moved_run.def
	@set -e; for case in $(sort $(wildcard tests/cases/eco_wiring_*.def)); do \
	    message=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$message" ] || { echo "$$case: names no expected message"; exit 1; }; \
	    if python3 scripts/eco_wiring.py $$case $(ECO_WIRING_ECO) > $(ECO_PATH_WORK)/case.log 2>&1; then \
	        echo "$$case: passed, a failure was expected"; exit 1; \
	    fi; \
	    grep -qF "$$message" $(ECO_PATH_WORK)/case.log \
	        || { echo "$$case: did not fail on '$$message'"; cat $(ECO_PATH_WORK)/case.log; exit 1; }; \
	    echo "$$case: fails as expected: $$(cat $(ECO_PATH_WORK)/case.log)"; \
	done

# The ECO's own timing, as its rounds time it, against its sign-off run,
# scene by scene and for new and 1.0 paths, with the slack through each
# released net. It writes runs/eco_timing_gap.rst.
.PHONY: eco-timing-gap
ECO_GAP_OUT ?= runs/eco_timing_gap.rst

eco-timing-gap:
	@test -f $(ECO_SIGNOFF_OUT)/report.json || { echo "eco-timing-gap: no sign-off report in $(ECO_SIGNOFF_OUT)"; exit 1; }
	CHECK_SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) GAP_OUT=$(ECO_GAP_OUT) $(ECO_CHECK_FLOW) \
	    $(call pnr_run,scripts/eco_timing_gap.tcl)
