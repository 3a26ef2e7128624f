# ---------------------------------------------------------------------------
# Makefile : synthesis, layout stages and checks of mcb
# ---------------------------------------------------------------------------

include tools/tools.mk
-include model/protocol/model.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

SB_ENTRIES ?= 320

SYNTH_DIR  ?= build/synth
FLOW_BUILD ?= build/mcb
STAMPS     := $(FLOW_BUILD)/stamps

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/mcb_func.sdc constraints/mcb_shift.sdc

# Layout stages in flow order, each run by flow/STAGE.tcl. Every other flow
# script is a helper that any stage may source.
STAGES       := floorplan pdn place cts route eco finish
FLOW_SETUP   := flow/setup.tcl
FLOW_HELPERS := $(filter-out $(FLOW_SETUP) $(STAGES:%=flow/%.tcl) flow/eco.tcl,$(sort $(wildcard flow/*.tcl)))

# Views that the checks read
PLACED_DEF   ?= $(FLOW_BUILD)/3_place.def
ROUTED_NET   ?= $(FLOW_BUILD)/5_route.v
SIGNOFF_CONF := signoff/mcb.toml

.PHONY: all synth $(STAGES) equiv equiv-synth bench quick-bench function sizes xcheck scan-shift check-floorplan check-route check-timing power-sources check-power-sources offset-table timing-record counter-crossing check-paths picture early ci signoff clean FORCE

all: finish

# ---------------------------------------------------------------------------
# Input hashes
# ---------------------------------------------------------------------------

# Each stage has a hash file that lists the sums of its input files and the
# settings that shape it. The file is rewritten only when that list changes,
# so a stage reruns when the content of an input changes and never for a
# date alone. Words: files, settings.
define write_hash
	@mkdir -p $(@D)
	@set -e; { sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS   = $(RTL) constraints/mcb_func.sdc $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS = SB_ENTRIES=$(SB_ENTRIES) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(SYNTH_VERSION)

$(SYNTH_DIR)/synth.hash: FORCE
	$(call write_hash,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/mcb.v: $(SYNTH_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $@
	$(call synth_run,$(SYNTH_DIR),$(SB_ENTRIES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/mcb.v

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# A stage's inputs are its own script, the shared setup and helpers, the
# constraints, the router version and the stamp of the stage before it. The
# first stage takes the synthesized netlist instead of a stamp.
export FLOW_BUILD
export FLOW_NETLIST := $(SYNTH_DIR)/mcb.v
export FLOW_SDC     := constraints/mcb_func.sdc
export FLOW_THREADS := $(PNR_THREADS)

STAGE_SETTINGS = FLOW_SDC=$(FLOW_SDC) $(PNR_VERSION)

define stage_rules
$(STAMPS)/$(1).hash: $(2) FORCE
	$$(call write_hash,$(2) $(FLOW_SETUP) flow/$(1).tcl $(FLOW_HELPERS) $(SDC),$(STAGE_SETTINGS))

$(STAMPS)/$(1).done: $(STAMPS)/$(1).hash
	rm -f $$@
	$$(call pnr_run,flow/$(1).tcl) > $(FLOW_BUILD)/$(1).log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/$(1).log; exit 1; }
	cp $$< $$@

$(1): $(STAMPS)/$(1).done
endef

$(eval $(call stage_rules,floorplan,$(SYNTH_DIR)/mcb.v))
$(eval $(call stage_rules,pdn,$(STAMPS)/floorplan.done))
$(eval $(call stage_rules,place,$(STAMPS)/pdn.done))
$(eval $(call stage_rules,cts,$(STAMPS)/place.done))
$(eval $(call stage_rules,route,$(STAMPS)/cts.done))
$(eval $(call stage_rules,eco,$(STAMPS)/route.done))
$(eval $(call stage_rules,finish,$(STAMPS)/eco.done))

# ---------------------------------------------------------------------------
# Power of the BIST run
# ---------------------------------------------------------------------------

include flow/ir_bist.mk

# Hand-off views
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

equiv-synth: synth
	$(call equiv_run,$(SYNTH_DIR)/mcb.v,$(SYNTH_DIR)/stages,build/equiv/synth,$(SB_ENTRIES))

equiv: route
	$(call equiv_run,$(ROUTED_NET),$(SYNTH_DIR)/stages,build/equiv/route,$(SB_ENTRIES))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONF) --only lock,design,bench

# One run of the bench in the quick simulator, for example
# make quick-bench TEST=reorder PLUSARGS=+seed=2
TEST     ?= workload
PLUSARGS ?=

quick-bench:
	$(call quick_bench_run,$(TEST),$(PLUSARGS))

# The bench with its coverage and mutants, as CI runs it
CI_CORES ?= 8

function:
	signoff run $(SIGNOFF_CONF) --only lock,design,bench,coverage,mutants -j $(CI_CORES)

sizes:
	bash tests/sizes.sh

xcheck:
	bash tools/reset_xcheck.sh

# The shift simulation flushes every chain of the newest netlist, then each
# damaged copy that tests/cases describes, each of which must fail.
scan-shift:
	bash tools/scan_shift.sh --cases

# The check runs on the placed design, then once on each damaged copy that
# tests/cases holds, each of which must fail on the item that it names.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

check-floorplan: place
	$(call pnr_run,scripts/check_floorplan.tcl)
	@set -e; for case in $(FLOORPLAN_CASES); do \
	    item=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$item" ] || { echo "$$case: names no expected item"; exit 1; }; \
	    if CHECK_CASE=$$case $(call pnr_run,scripts/check_floorplan.tcl) > $(FLOW_BUILD)/case.log 2>&1; then \
	        echo "$$case: passed, a failure of $$item was expected"; exit 1; \
	    fi; \
	    grep -q "^FAIL  $$item " $(FLOW_BUILD)/case.log \
	        || { echo "$$case: did not fail on $$item"; tail -5 $(FLOW_BUILD)/case.log; exit 1; }; \
	    echo "$$case: fails on $$item as expected"; \
	done

# Clock, hold-buffer and offset scripts on the finished layout, then once on
# each damaged copy, each of which must fail on the item that it names.
TIMING_CHECKS := clock_report hold_share offset_table

check-timing: finish
	@set -e; for check in $(TIMING_CHECKS); do \
	    OFFSET_TABLE=$(FLOW_BUILD)/offsets_router.rst $(call pnr_run,scripts/$$check.tcl); \
	    for case in tests/cases/$${check}_*.tcl; do \
	        item=$$(sed -n 's/^# expect: //p' $$case); \
	        [ -n "$$item" ] || { echo "$$case: names no expected item"; exit 1; }; \
	        if CHECK_CASE=$$case $(call pnr_run,scripts/$$check.tcl) > $(FLOW_BUILD)/case.log 2>&1; then \
	            echo "$$case: passed, a failure of $$item was expected"; exit 1; \
	        fi; \
	        grep -q "FAIL.*$$item" $(FLOW_BUILD)/case.log \
	            || { echo "$$case: did not fail on $$item"; tail -5 $(FLOW_BUILD)/case.log; exit 1; }; \
	        echo "$$case: fails on $$item as expected"; \
	    done; \
	done

# Gates of the routed design, then once on each damaged copy, each of which
# must fail on the item that it names.
ROUTE_CASES := $(sort $(wildcard tests/cases/route_*.tcl))

check-route: route
	$(call pnr_run,scripts/check_route.tcl)
	@set -e; for case in $(ROUTE_CASES); do \
	    item=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$item" ] || { echo "$$case: names no expected item"; exit 1; }; \
	    if CHECK_CASE=$$case $(call pnr_run,scripts/check_route.tcl) > $(FLOW_BUILD)/case.log 2>&1; then \
	        echo "$$case: passed, a failure of $$item was expected"; exit 1; \
	    fi; \
	    grep -q "^FAIL  $$item " $(FLOW_BUILD)/case.log \
	        || { echo "$$case: did not fail on $$item"; tail -5 $(FLOW_BUILD)/case.log; exit 1; }; \
	    echo "$$case: fails on $$item as expected"; \
	done

# Feed points of the supply for sign-off's IR check, from the power grid.
# The check compares the committed file with the grid, then each damaged copy
# that tests/cases describes, each of which must fail.
POWER_SOURCES_CASES := $(sort $(wildcard tests/cases/power_sources_*.sed))

power-sources: pdn
	$(call pnr_run,scripts/power_sources.tcl)

check-power-sources: pdn
	POWER_SOURCES_COMPARE=signoff/mcb_power.toml $(call pnr_run,scripts/power_sources.tcl)
	@set -e; for case in $(POWER_SOURCES_CASES); do \
	    item=$$(sed -n 's/^# expect: //p' $$case); \
	    sed -f $$case signoff/mcb_power.toml > $(FLOW_BUILD)/case_power.toml; \
	    if POWER_SOURCES_COMPARE=$(FLOW_BUILD)/case_power.toml $(call pnr_run,scripts/power_sources.tcl) > $(FLOW_BUILD)/case.log 2>&1; then \
	        echo "$$case: passed, a failure of $$item was expected"; exit 1; \
	    fi; \
	    grep -q "FAIL.*$$item" $(FLOW_BUILD)/case.log \
	        || { echo "$$case: did not fail on $$item"; tail -5 $(FLOW_BUILD)/case.log; exit 1; }; \
	    echo "$$case: fails on $$item as expected"; \
	done

# The offset table of the hand-off, timed with the sign-off run's parasitics
offset-table: finish
	@test -d $(SIGNOFF_OUT)/parasitics || { echo "offset-table: no sign-off parasitics in $(SIGNOFF_OUT)"; exit 1; }
	CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(call pnr_run,scripts/offset_table.tcl)

# Final timing record from the sign-off run's reports and the routed
# database, then once on each damaged copy, each of which must fail.
SIGNOFF_OUT ?= build/signoff/mcb
TIMING_WORK ?= build/timing_record

timing-record: finish
	CHECK_SIGNOFF_DIR=$(SIGNOFF_OUT) TIMING_WORK=$(TIMING_WORK) $(call pnr_run,scripts/timing_record.tcl)
	@set -e; for case in $(sort $(wildcard tests/cases/timing_record_*.tcl)); do \
	    item=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$item" ] || { echo "$$case: names no expected item"; exit 1; }; \
	    if CHECK_CASE=$$case CHECK_SIGNOFF_DIR=$(SIGNOFF_OUT) TIMING_WORK=$(TIMING_WORK)/case $(call pnr_run,scripts/timing_record.tcl) > $(TIMING_WORK)/case.log 2>&1; then \
	        echo "$$case: passed, a failure of $$item was expected"; exit 1; \
	    fi; \
	    grep -q "FAIL.*$$item" $(TIMING_WORK)/case.log \
	        || { echo "$$case: did not fail on $$item"; tail -5 $(TIMING_WORK)/case.log; exit 1; }; \
	    echo "$$case: fails on $$item as expected"; \
	done

# Receiver count crossings against the allowance of the counter bound, with
# sign-off's parasitics
counter-crossing: finish
	CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics COUNTER_WORK=build/counter_crossing $(call pnr_run,scripts/counter_crossing.tcl)

# Records and documents name no machine folder, and the case must fail
PATH_DOCUMENTS := README.rst doc runs tools/README.rst

check-paths:
	bash scripts/check_paths.sh $(PATH_DOCUMENTS)
	@if bash scripts/check_paths.sh tests/cases/paths_machine_folder.rst > /dev/null; then \
	    echo "tests/cases/paths_machine_folder.rst: passed, a machine folder was expected"; exit 1; \
	fi; \
	echo "tests/cases/paths_machine_folder.rst: fails as expected"

picture: finish
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

early: place
	signoff run $(SIGNOFF_CONF) --early $(PLACED_DEF)

# CI runs the flow through routing and proves the routed netlist.
CI_STAGES := floorplan pdn place cts route
CI_EQUIV  := equiv

# A check that fails does not stop the others, but the flow's checks need the
# flow. The closing line counts the checks.
ci:
	@passed=0; failed=0; \
	count() { if $(MAKE) $$1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$1 failed"; return 1; fi; }; \
	count check-paths; \
	count function; \
	if count $(lastword $(CI_STAGES)); then \
	    for check in early check-floorplan check-route check-power-sources $(CI_EQUIV); do count $$check; done; \
	else \
	    failed=$$((failed + 5)); echo "ci: the checks of the flow did not run"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off rebuilds every stage from nothing, then runs the sign-off command
# and, beside it, the project's checks that do not read its output, at a
# raised OOM score so that the kernel ends a check rather than the sign-off
# run. The checks that read sign-off's parasitics follow. A failed check does
# not stop the others.
SIGNOFF_ARGS          ?= -j 8
SIGNOFF_LOG           := build/signoff/mcb.log
SIGNOFF_BESIDE_CHECKS := sizes xcheck scan-shift check-floorplan check-route check-timing check-power-sources check-paths
SIGNOFF_AFTER_CHECKS  := offset-table timing-record counter-crossing ir-bist
SIGNOFF_CHECKS        := $(SIGNOFF_BESIDE_CHECKS) $(SIGNOFF_AFTER_CHECKS)

signoff: clean
	$(MAKE) finish
	status=0; \
	mkdir -p $(dir $(SIGNOFF_LOG)); \
	signoff run $(SIGNOFF_CONF) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	for check in $(SIGNOFF_BESIDE_CHECKS); do \
	    (echo 500 > /proc/self/oom_score_adj && exec $(MAKE) $$check) || status=1; \
	done; \
	wait $$run || status=1; \
	cat $(SIGNOFF_LOG); \
	for check in $(SIGNOFF_AFTER_CHECKS); do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) build/equiv build/handoff build/counter_crossing build/ir_bist $(TIMING_WORK)

FORCE:
