# Murphi models of the link protocol and the receive pipeline (rumur)

BUILD ?= ../build/model
LIMIT ?= 300
THREADS ?= 4
export LIMIT THREADS

CHECK = sh murphi/check.sh $(BUILD)

# name, model, expected result, constants changed for the run
RUNS = \
  "messages murphi/messages.m pass" \
  "pipeline murphi/pipeline.m pass" \
  "messages_lose_in_discard murphi/messages.m miss:link\ does\ not\ drain LOSE_IN_DISCARD=true" \
  "messages_row_four_first murphi/messages.m link\ does\ not\ drain ROW_FOUR_FIRST=true" \
  "pipeline_forward_before_accept murphi/pipeline.m reissued\ half\ 0\ misses\ F+6 FORWARD_AFTER_ACCEPT=false" \
  "pipeline_withdraw_filled_only murphi/pipeline.m reissued\ half\ 0\ misses\ F+6 WITHDRAW_RESERVED=false" \
  "pipeline_place_replayed_at_l2 murphi/pipeline.m retry\ raised\ for\ a\ flit\ that\ met\ no\ error PLACE_REPLAYED_AT_L2=true"

model:
	@passed=0; failed=0; missed=0; \
	for run in $(RUNS); do \
	  eval "set -- $$run"; \
	  $(CHECK) "$$@"; status=$$?; \
	  case $$status in \
	    0) passed=$$((passed + 1)) ;; \
	    2) missed=$$((missed + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	echo "model: $$passed passed, $$failed failed, $$missed listed miss"; \
	test $$failed -eq 0

# the rule proposed for the listed miss, and rumur's liveness checks
proposal:
	@$(CHECK) messages_retry_ahead_in_discard murphi/messages.m pass \
	  LOSE_IN_DISCARD=true RETRY_AHEAD_IN_DISCARD=true

liveness:
	@LIMIT=900 $(CHECK) messages_liveness murphi/messages.m pass FULL_LIVENESS=true
	@LIMIT=1500 $(CHECK) pipeline_liveness murphi/pipeline.m pass FULL_LIVENESS=true

clean:
	rm -rf $(BUILD)

.PHONY: model proposal liveness clean
