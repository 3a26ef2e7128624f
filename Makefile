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
# script but the ECO is a helper that any stage may source.
STAGES       := floorplan pdn place cts route eco finish
FLOW_SETUP   := flow/setup.tcl
FLOW_HELPERS := $(filter-out $(FLOW_SETUP) $(STAGES:%=flow/%.tcl) flow/eco.tcl,$(sort $(wildcard flow/*.tcl)))

# Views that the checks read
PLACED_DEF   ?= $(FLOW_BUILD)/3_place.def
ROUTED_NET   ?= $(FLOW_BUILD)/5_route.v
SIGNOFF_CONF := signoff/mcb.toml

.PHONY: $(ECO_STAGES:%=eco-%) eco-round eco-finish eco-picture eco-scan-shift eco-xcheck eco-src eco-synth eco-equiv-synth eco-changes eco-bench eco-function all synth $(STAGES) equiv equiv-synth bench quick-bench function sizes xcheck scan-shift check-floorplan check-route check-timing power-sources check-power-sources offset-table timing-record counter-crossing check-paths picture early ci signoff clean FORCE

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
# Revision 1.1 ECO: memory BIST
# ---------------------------------------------------------------------------

# The 1.0 sources stay as they are. The ECO applies eco/mbist.patch to a copy
# of the RTL, bench, constraints and file list, and synthesizes that copy.
ECO_BUILD := build/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PATCH := eco/mbist.patch

ECO_SRC_INPUTS = $(RTL) $(sort $(wildcard tb/*.sv)) $(SDC) design.json $(ECO_PATCH)

$(ECO_SRC)/src.hash: FORCE
	$(call write_hash,$(ECO_SRC_INPUTS),)

$(ECO_SRC)/src.done: $(ECO_SRC)/src.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO_SRC)/design.json $@
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#g; s#"inc": \["tb"\]#"inc": ["$(ECO_SRC)/tb"]#' $(ECO_SRC)/design.json
	cp $< $@

eco-src: $(ECO_SRC)/src.done

$(ECO_SYNTH)/synth.hash: $(ECO_SRC)/src.done FORCE
	$(call write_hash,$(ECO_SRC)/src.done $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO_SYNTH)/mcb.v: $(ECO_SYNTH)/synth.hash
	rm -rf $(ECO_SYNTH)/stages $@
	$(call synth_run_in,$(ECO_SRC),$(ECO_SYNTH),$(SB_ENTRIES)) > $(CURDIR)/$(ECO_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)/mcb.v

# The change list against the 1.0 netlist, then once on the 1.0 netlist
# against itself, which must fail because it adds nothing.
eco-changes: synth eco-synth
	python3 scripts/eco_changes.py $(SYNTH_DIR)/mcb.v $(ECO_SYNTH)/mcb.v $(ECO_BUILD)/changes.rst
	@if python3 scripts/eco_changes.py $(SYNTH_DIR)/mcb.v $(SYNTH_DIR)/mcb.v $(ECO_BUILD)/case_changes.rst > /dev/null; then \
	    echo "eco-changes: the 1.0 netlist passed against itself, a failure was expected"; exit 1; \
	fi; \
	echo "eco-changes: the 1.0 netlist against itself fails as expected"

eco-equiv-synth: eco-synth
	$(call equiv_run_in,$(ECO_SRC),$(ECO_SYNTH)/mcb.v,$(ECO_SYNTH)/stages,build/equiv/eco_synth,$(SB_ENTRIES))

# The ECO's bench, coverage and mutants on the patched copy
ECO_CONF ?= signoff/mcb_eco.toml

eco-bench: eco-src
	signoff run $(ECO_CONF) --only lock,design,bench --out build/signoff/mcb_eco_bench

eco-function: eco-src
	signoff run $(ECO_CONF) --only design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/mcb_eco_function

# The layout ECO on the routed 1.0 database. The BIST unit is synthesized
# alone, and its cells, ports and macro pins go into a copy of the 1.0
# database, stage by stage, each saving a database in build/eco.
ECO_UNIT   := $(ECO_BUILD)/unit
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_STAGES := insert place scan repair route timing
ECO_FLOW   := FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(ECO_SRC)/constraints/mcb_func.sdc \
              FLOW_SHIFT_SDC=$(ECO_SRC)/constraints/mcb_shift.sdc

$(ECO_UNIT)/unit.hash: $(ECO_SRC)/src.done FORCE
	$(call write_hash,$(ECO_SRC)/src.done tools/synth_unit.tcl tools/tools.mk eco/mbist_unit.sdc,$(SYNTH_SETTINGS))

$(ECO_UNIT)/mcb_mbist.v: $(ECO_UNIT)/unit.hash
	rm -rf $(ECO_UNIT)/stages $@
	$(call synth_unit_run_in,$(ECO_SRC),eco/mbist_unit.sdc,$(ECO_UNIT)) > $(CURDIR)/$(ECO_UNIT)/synth.log 2>&1 \
	    || { tail -20 $(ECO_UNIT)/synth.log; exit 1; }

$(ECO_BUILD)/bist_lists.tcl: $(ECO_UNIT)/mcb_mbist.v $(ECO_SYNTH)/mcb.v scripts/bist_insert_lists.py
	python3 scripts/bist_insert_lists.py $(ECO_UNIT)/mcb_mbist.v $(ECO_SYNTH)/mcb.v $@

# A stage reruns when its script, the shared setup, the ECO's constraints or
# the stage before it change. The first stage reads the 1.0 final database.
ECO_STAGE_COMMON = $(FLOW_SETUP) flow/scan.tcl $(ECO_SRC)/src.done eco/flow/sites.tcl eco/flow/parasitics.tcl

define eco_stage_rules
$(ECO_STAMPS)/$(1).hash: $(2) FORCE
	$$(call write_hash,$(2) $(ECO_STAGE_COMMON) eco/flow/$(1).tcl,$(STAGE_SETTINGS))

$(ECO_STAMPS)/$(1).done: $(ECO_STAMPS)/$(1).hash
	rm -f $$@
	$(ECO_FLOW) $$(call pnr_run,eco/flow/$(1).tcl) > $(ECO_BUILD)/$(1).log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/$(1).log; exit 1; }
	cp $$< $$@

eco-$(1): $(ECO_STAMPS)/$(1).done
endef

$(eval $(call eco_stage_rules,insert,$(STAMPS)/finish.done $(ECO_BUILD)/bist_lists.tcl))
$(eval $(call eco_stage_rules,place,$(ECO_STAMPS)/insert.done))
$(eval $(call eco_stage_rules,scan,$(ECO_STAMPS)/place.done))
$(eval $(call eco_stage_rules,repair,$(ECO_STAMPS)/scan.done))

# Routing with the 1.0 wiring held. A stage writes a DEF in which only the
# nets to route lack wires, a separate routing session routes them with
# every other net held as special wiring (eco/flow/held_route.tcl), the
# splice takes their wiring back into the stage's DEF, and held_post.tcl
# saves the stage. 1.0 nets that may move are named in ECO_RELEASED.
# Words: stage, stage DEF, list of nets to route, list of sensitive nets
ECO_RELEASED := eco/released_nets.txt
ECO_HELD_INPUTS := eco/flow/held_route.tcl eco/flow/held_post.tcl eco/flow/guard.tcl \
                   scripts/eco_splice.py scripts/eco_touched.py scripts/eco_wiring.py $(ECO_RELEASED)

define held_route_run
	mkdir -p $(ECO_BUILD)/$(1)_held
	HELD_DEF=$(2) HELD_ROUTE=$(3) HELD_RELEASED=$(ECO_RELEASED) HELD_GUARD=$(4) HELD_OUT=$(ECO_BUILD)/$(1)_held \
	    $(call pnr_run,eco/flow/held_route.tcl) > $(ECO_BUILD)/$(1)_held.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/$(1)_held.log; exit 1; }
	python3 scripts/eco_splice.py $(2) $(ECO_BUILD)/$(1)_held/route.def $(3) $(ECO_RELEASED) \
	    $(ECO_BUILD)/$(1)_spliced.def $(ECO_BUILD)/$(1)_held/new_cells.txt >> $(ECO_BUILD)/$(1)_held.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/$(1)_held.log; exit 1; }
	$(ECO_FLOW) HELD_SPLICED=$(ECO_BUILD)/$(1)_spliced.def HELD_NEW_CELLS=$(ECO_BUILD)/$(1)_held/new_cells.txt \
	    HELD_DRC=$(ECO_BUILD)/$(1)_held/drc.rpt HELD_STAGE=$(1) \
	    $(call pnr_run,eco/flow/held_post.tcl) > $(ECO_BUILD)/$(1)_post.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/$(1)_post.log; exit 1; }
endef

$(ECO_STAMPS)/route.hash: $(ECO_STAMPS)/repair.done FORCE
	$(call write_hash,$(ECO_STAMPS)/repair.done $(ECO_STAGE_COMMON) eco/flow/route.tcl $(ECO_HELD_INPUTS),$(STAGE_SETTINGS))

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.hash
	rm -f $@
	python3 scripts/eco_touched.py $(FLOW_BUILD)/6_final.def $(ECO_BUILD)/7_4_repair.def $(ECO_BUILD)/7_5_touched.txt \
	    $(ECO_BUILD)/7_5_grown.txt \
	    > $(ECO_BUILD)/route.log 2>&1 || { tail -5 $(ECO_BUILD)/route.log; exit 1; }
	$(ECO_FLOW) $(call pnr_run,eco/flow/route.tcl) >> $(ECO_BUILD)/route.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/route.log; exit 1; }
	$(call held_route_run,7_5_route,$(ECO_BUILD)/7_5_route_held.def,$(ECO_BUILD)/7_5_touched.txt,$(ECO_BUILD)/7_5_guard.txt)
	cp $< $@

eco-route: $(ECO_STAMPS)/route.done
$(ECO_STAMPS)/timing.hash: $(ECO_STAMPS)/route.done FORCE
	$(call write_hash,$(ECO_STAMPS)/route.done $(ECO_STAGE_COMMON) eco/flow/timing.tcl $(ECO_HELD_INPUTS),$(STAGE_SETTINGS))

# The first timing round runs in passes on the router's scaled extraction:
# each repairs, and the held session routes what it touched, so that the
# next pass times the routed result. Words: source stage, target stage
define timing_pass
	$(ECO_FLOW) BIST_TIMING_FROM=$(1) BIST_TIMING_TO=$(2) $(call pnr_run,eco/flow/timing.tcl) > $(ECO_BUILD)/$(2).log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/$(2).log; exit 1; }
	$(call held_route_run,$(2),$(ECO_BUILD)/$(2)_held.def,$(ECO_BUILD)/$(2)_touched.txt,$(ECO_BUILD)/$(2)_guard.txt)

endef

$(ECO_STAMPS)/timing.done: $(ECO_STAMPS)/timing.hash
	rm -f $@
	$(call timing_pass,7_5_route,7_6_timing_1)
	$(call timing_pass,7_6_timing_1,7_6_timing_2)
	$(call timing_pass,7_6_timing_2,7_6_timing)
	cp $< $@

eco-timing: $(ECO_STAMPS)/timing.done

# Draft views by the 1.0 finish script, for sign-off's parasitics
$(ECO_STAMPS)/draft.hash: $(ECO_STAMPS)/timing.done FORCE
	$(call write_hash,$(ECO_STAMPS)/timing.done $(FLOW_SETUP) flow/finish.tcl,$(STAGE_SETTINGS))

$(ECO_STAMPS)/draft.done: $(ECO_STAMPS)/draft.hash
	rm -f $@
	$(ECO_FLOW) FLOW_FINISH_FROM=7_6_timing $(call pnr_run,flow/finish.tcl) > $(ECO_BUILD)/draft.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/draft.log; exit 1; }
	cp $< $@

# The router's extraction times the long new wires up to 0.6 ns faster than
# sign-off (run R16), so a second round of repair reads the sign-off
# command's own parasitics of the draft. Only its parasitics item is judged.
ECO_ROUND_OUT ?= $(ECO_BUILD)/round_parasitics

$(ECO_STAMPS)/parasitics.done: $(ECO_STAMPS)/draft.done
	rm -f $@
	signoff run $(ECO_CONF) --only parasitics -j $(PNR_THREADS) --out $(ECO_ROUND_OUT) > $(ECO_BUILD)/parasitics.log 2>&1; \
	grep -q "^PASS  parasitics" $(ECO_BUILD)/parasitics.log \
	    || { tail -20 $(ECO_BUILD)/parasitics.log; exit 1; }
	cp $< $@

$(ECO_STAMPS)/round.hash: $(ECO_STAMPS)/parasitics.done FORCE
	$(call write_hash,$(ECO_STAMPS)/parasitics.done $(ECO_STAGE_COMMON) eco/flow/timing.tcl $(ECO_HELD_INPUTS),$(STAGE_SETTINGS))

$(ECO_STAMPS)/round.done: $(ECO_STAMPS)/round.hash
	rm -f $@
	$(ECO_FLOW) BIST_TIMING_FROM=7_6_timing BIST_TIMING_TO=7_7_round BIST_SPEF_DIR=$(ECO_ROUND_OUT)/parasitics \
	    $(call pnr_run,eco/flow/timing.tcl) > $(ECO_BUILD)/round.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/round.log; exit 1; }
	$(call held_route_run,7_7_round,$(ECO_BUILD)/7_7_round_held.def,$(ECO_BUILD)/7_7_round_touched.txt,$(ECO_BUILD)/7_7_round_guard.txt)
	cp $< $@

eco-round: $(ECO_STAMPS)/round.done

# Final views of the ECO
$(ECO_STAMPS)/finish.hash: $(ECO_STAMPS)/round.done FORCE
	$(call write_hash,$(ECO_STAMPS)/round.done $(FLOW_SETUP) flow/finish.tcl,$(STAGE_SETTINGS))

$(ECO_STAMPS)/finish.done: $(ECO_STAMPS)/finish.hash
	rm -f $@
	$(ECO_FLOW) FLOW_FINISH_FROM=7_7_round $(call pnr_run,flow/finish.tcl) > $(ECO_BUILD)/finish.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/finish.log; exit 1; }
	cp $< $@

eco-finish: $(ECO_STAMPS)/finish.done

# Picture of the new cells over the 1.0 layout
ECO_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

eco-picture: eco-finish
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_BUILD)/6_final.def doc/images/mcb_eco_layout.png u_mbist. $(ECO_PICTURE_LEFS)

# Scan flush of the ECO's final netlist, and the four-state check of the
# patched RTL with the BIST ports judged
eco-scan-shift: eco-finish
	FLOW_BUILD=$(ECO_BUILD) SCAN_WORK=build/scan_eco bash tools/scan_shift.sh $(ECO_BUILD)/6_final.v

eco-xcheck: eco-src
	bash tools/reset_xcheck.sh $(CURDIR)/$(ECO_SRC)/rtl $(CURDIR)/build/reset_xcheck_eco

include flow/eco_checks.mk
include flow/eco_ir.mk

# Hand-off views, of the ECO database by default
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
	count eco-bench; \
	count eco-changes; \
	if count $(lastword $(CI_STAGES)); then \
	    for check in early check-floorplan check-route check-power-sources $(CI_EQUIV); do count $$check; done; \
	else \
	    failed=$$((failed + 5)); echo "ci: the checks of the flow did not run"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off rebuilds every stage of 1.0 and of the ECO from nothing, then runs
# the sign-off command on each in turn, and the project's own checks. Two
# runs side by side were killed for want of memory once their DRC and LVS
# met (run R19), so the 1.0 run waits for the ECO's. The checks that do not
# read the 1.0 run's output go beside it, at a raised OOM score so that the
# kernel ends a check rather than the sign-off run. A failed check does not
# stop the others.
SIGNOFF_ARGS          ?= -j 8
ECO_SIGNOFF_OUT       ?= build/signoff/mcb_eco
SIGNOFF_LOG           := build/signoff/mcb.log
SIGNOFF_BESIDE_CHECKS := sizes xcheck scan-shift check-floorplan check-route check-timing check-power-sources check-paths
SIGNOFF_AFTER_CHECKS  := offset-table timing-record counter-crossing
SIGNOFF_CHECKS        := $(SIGNOFF_BESIDE_CHECKS) $(SIGNOFF_AFTER_CHECKS)
ECO_SIGNOFF_CHECKS    := eco-changes eco-xcheck eco-scan-shift eco-check-timing eco-offset-table eco-ir-bist eco-wiring

signoff: clean
	$(MAKE) finish
	$(MAKE) eco-finish
	status=0; \
	signoff run $(ECO_CONF) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	mkdir -p $(dir $(SIGNOFF_LOG)); \
	signoff run $(SIGNOFF_CONF) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & base=$$!; \
	for check in $(ECO_SIGNOFF_CHECKS) $(SIGNOFF_BESIDE_CHECKS); do \
	    (echo 500 > /proc/self/oom_score_adj && exec $(MAKE) $$check) || status=1; \
	done; \
	wait $$base || status=1; \
	cat $(SIGNOFF_LOG); \
	for check in $(SIGNOFF_AFTER_CHECKS); do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) $(ECO_BUILD) build/equiv build/handoff build/handoff_1.0 build/counter_crossing build/scan_eco build/reset_xcheck_eco $(TIMING_WORK)

FORCE:
