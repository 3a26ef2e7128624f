# ---------------------------------------------------------------------------
# model.mk : protocol model checks with rumur
# ---------------------------------------------------------------------------

MODEL_SOURCE  := model/protocol
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODEL_CFLAGS  := -O2 -mcx16

# The pipeline model has a cycle rule that is always enabled, so its deadlock
# check is the liveness property and the stuck-state search is off.
MODEL_DEADLOCK_segments := stuck
MODEL_DEADLOCK_pipeline := off

MODEL_FAILURE_segments := number skipped on a lossless link
MODEL_FAILURE_pipeline := invariant "no valid entry behind E" failed

.PHONY: model model-bad

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

# The broken variant of a model is the same source with BROKEN set true.
$(MODEL_BUILD)/%_bad.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	sed 's/^  BROKEN   : false;/  BROKEN   : true;/' $< > $@
	grep -q '^  BROKEN   : true;' $@

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) \
	    --deadlock-detection $(MODEL_DEADLOCK_$(patsubst %_bad,%,$*)) \
	    --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes only when the verifier ends within the limit and reports no
# error. Every cover statement must be hit, or the verifier counts an error.
model: $(MODEL_BUILD)/segments $(MODEL_BUILD)/pipeline
	@set -e; for name in segments pipeline; do \
	    log=$(MODEL_BUILD)/$$name.log; \
	    echo "model $$name"; \
	    start=$$(date +%s); \
	    status=0; \
	    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	    echo "MODEL_TIME $$name $$(( $$(date +%s) - start )) s" | tee -a $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	        grep -A3 -m1 "error trace for" $$log || tail -5 $$log; \
	        echo "model $$name FAILED (status $$status, log $$log)"; exit 1; \
	    fi; \
	    grep "states, .* rules fired" $$log; \
	done

# Each broken variant must fail, and on its own expected property.
model-bad: $(MODEL_BUILD)/segments_bad $(MODEL_BUILD)/pipeline_bad
	@set -e; for name in segments pipeline; do \
	    log=$(MODEL_BUILD)/$${name}_bad.log; \
	    echo "model-bad $$name"; \
	    if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$${name}_bad > $$log 2>&1; then \
	        echo "model-bad $$name PASSED, the check did not catch the fault"; exit 1; \
	    fi; \
	    case $$name in \
	        segments) expected='$(MODEL_FAILURE_segments)' ;; \
	        pipeline) expected='$(MODEL_FAILURE_pipeline)' ;; \
	    esac; \
	    if ! grep -qF "$$expected" $$log; then \
	        tail -5 $$log; echo "model-bad $$name failed on another check"; exit 1; \
	    fi; \
	    grep -m1 -F "$$expected" $$log; \
	done
