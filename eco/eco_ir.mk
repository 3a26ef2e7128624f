# ---------------------------------------------------------------------------
# eco_ir.mk : power and IR drop of the ECO on the BIST run
# ---------------------------------------------------------------------------

# Sign-off's power and IR checks take the workload's activity only. The
# first BIST run of the mbist test is simulated on the ECO's final netlist,
# and the project's script solves the grid on that run's activity with the
# sign-off run's typical-corner parasitics and the same feed points.
ECO_SIGNOFF_OUT ?= build/signoff/mcb_eco
IR_SPEF         ?= $(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
IR_BIST_WORK    := $(ECO_BUILD)/ir_bist
IR_BIST_DUMP    := $(IR_BIST_WORK)/bist_window.vcd
IR_BIST_CASES   := $(sort $(wildcard tests/cases/ir_bist_*.sed))

.PHONY: eco-ir-bist eco-ir-workload eco-ir-open

$(IR_BIST_DUMP): $(ECO_STAMPS)/finish.done $(ECO_SRC)/src.done scripts/bist_window.sv tools/bist_activity.sh
	bash tools/bist_activity.sh $(ECO_BUILD)/6_final.v $(ECO_SRC) $@

# The run on the BIST activity, then once with each damaged copy of the feed
# points that tests/cases describes, each of which must fail.
eco-ir-bist: $(IR_BIST_DUMP)
	@test -f $(IR_SPEF) || { echo "eco-ir-bist: no typical-corner parasitics $(IR_SPEF)"; exit 1; }
	IR_ACTIVITY=$(IR_BIST_DUMP) IR_SPEF=$(IR_SPEF) IR_WORK=$(IR_BIST_WORK) \
	    $(call pnr_run,scripts/ir_bist.tcl) > $(IR_BIST_WORK)/ir_bist.log 2>&1 \
	    || { tail -20 $(IR_BIST_WORK)/ir_bist.log; exit 1; }
	@grep "^ir_bist: " $(IR_BIST_WORK)/ir_bist.log | grep -v " ohm from "
	@set -e; for case in $(IR_BIST_CASES); do \
	    item=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$item" ] || { echo "$$case: names no expected item"; exit 1; }; \
	    sed -f $$case signoff/mcb_power.toml > $(IR_BIST_WORK)/case_power.toml; \
	    if cmp -s signoff/mcb_power.toml $(IR_BIST_WORK)/case_power.toml; then \
	        echo "$$case: changes nothing in signoff/mcb_power.toml"; exit 1; \
	    fi; \
	    if IR_SOURCES=$(IR_BIST_WORK)/case_power.toml IR_ACTIVITY=$(IR_BIST_DUMP) IR_SPEF=$(IR_SPEF) \
	        IR_WORK=$(IR_BIST_WORK)/case $(call pnr_run,scripts/ir_bist.tcl) > $(IR_BIST_WORK)/case.log 2>&1; then \
	        echo "$$case: passed, a failure of $$item was expected"; exit 1; \
	    fi; \
	    grep -q "FAIL.*$$item" $(IR_BIST_WORK)/case.log \
	        || { echo "$$case: did not fail on $$item"; tail -5 $(IR_BIST_WORK)/case.log; exit 1; }; \
	    echo "$$case: fails on $$item as expected"; \
	done

# The same script on the sign-off run's workload activity, to compare its
# figures with sign-off's own
IR_WORKLOAD_WORK := $(ECO_BUILD)/ir_workload

eco-ir-workload: $(ECO_STAMPS)/finish.done
	@test -f $(IR_SPEF) || { echo "eco-ir-workload: no typical-corner parasitics $(IR_SPEF)"; exit 1; }
	@mkdir -p $(IR_WORKLOAD_WORK)
	IR_ACTIVITY=$(ECO_SIGNOFF_OUT)/activity/activity.tcl IR_SPEF=$(IR_SPEF) IR_WORK=$(IR_WORKLOAD_WORK) \
	    $(call pnr_run,scripts/ir_bist.tcl) > $(IR_WORKLOAD_WORK)/ir_bist.log 2>&1 \
	    || { tail -20 $(IR_WORKLOAD_WORK)/ir_bist.log; exit 1; }
	@grep "^ir_bist: " $(IR_WORKLOAD_WORK)/ir_bist.log | grep -v " ohm from "

# The same script in OpenROAD on the final DEF, on both activities. Its
# timer is the one that sign-off's power check runs.
IR_OPEN_THREADS ?= 4

eco-ir-open: $(IR_BIST_DUMP)
	@test -f $(IR_SPEF) || { echo "eco-ir-open: no typical-corner parasitics $(IR_SPEF)"; exit 1; }
	@set -e; for activity in $(IR_BIST_DUMP) $(ECO_SIGNOFF_OUT)/activity/activity.tcl; do \
	    case $$activity in *.vcd) work=$(ECO_BUILD)/ir_bist_open ;; *) work=$(ECO_BUILD)/ir_workload_open ;; esac; \
	    mkdir -p $$work; \
	    IR_DATABASE=$(ECO_BUILD)/6_final.def IR_ACTIVITY=$$activity IR_SPEF=$(IR_SPEF) IR_WORK=$$work \
	        openroad -no_splash -no_init -threads $(IR_OPEN_THREADS) -exit scripts/ir_bist.tcl > $$work/ir_bist.log 2>&1 \
	        || { tail -20 $$work/ir_bist.log; exit 1; }; \
	    grep "^ir_bist: " $$work/ir_bist.log | grep -v " ohm from "; \
	done
