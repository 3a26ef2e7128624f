# ---------------------------------------------------------------------------
# ir_bist.mk : power and IR drop of the BIST run
# ---------------------------------------------------------------------------

# Sign-off's power and IR checks take the workload's activity only. The
# first BIST run of the mbist test is simulated on the final netlist, and the
# project's script solves the grid on that run's activity with the sign-off
# run's typical-corner parasitics and the same feed points.
IR_SPEF       ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
IR_BIST_WORK  := build/ir_bist
IR_BIST_DUMP  := $(IR_BIST_WORK)/bist_window.vcd
IR_BIST_CASES := $(sort $(wildcard tests/cases/ir_bist_*.sed))

.PHONY: ir-bist ir-workload

$(IR_BIST_DUMP): $(STAMPS)/finish.done tb/mcb_tb.sv tb/mcb_sram_models.sv scripts/bist_window.sv tools/bist_activity.sh
	bash tools/bist_activity.sh $(FLOW_BUILD)/6_final.v $(CURDIR) $@

# The run on the BIST activity, then once with each damaged copy of the feed
# points that tests/cases describes, each of which must fail.
ir-bist: $(IR_BIST_DUMP)
	@test -f $(IR_SPEF) || { echo "ir-bist: no typical-corner parasitics $(IR_SPEF)"; exit 1; }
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
IR_WORKLOAD_WORK := build/ir_workload

ir-workload: $(STAMPS)/finish.done
	@test -f $(IR_SPEF) || { echo "ir-workload: no typical-corner parasitics $(IR_SPEF)"; exit 1; }
	@mkdir -p $(IR_WORKLOAD_WORK)
	IR_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl IR_SPEF=$(IR_SPEF) IR_WORK=$(IR_WORKLOAD_WORK) \
	    $(call pnr_run,scripts/ir_bist.tcl) > $(IR_WORKLOAD_WORK)/ir_bist.log 2>&1 \
	    || { tail -20 $(IR_WORKLOAD_WORK)/ir_bist.log; exit 1; }
	@grep "^ir_bist: " $(IR_WORKLOAD_WORK)/ir_bist.log | grep -v " ohm from "
