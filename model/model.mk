# ======================================================================
# model.mk
# Protocol model checks with rumur
# ======================================================================

MODEL_SOURCE   := model/murphi
MODEL_BUILD    := build/model
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -O2 -mcx16 -std=c11
MODEL_RUMUR    := --deadlock-detection stuck --pack-state off

# Runs as model:name:constants:outcome:threads. Constants are CONSTANT=value
# pairs joined by commas, or "-" for the file as it stands. The outcome
# is "pass", or the error (with _ for spaces) that a counterexample
# replay must report. The last field is the thread count: a replay runs on
# one thread where it can, because with several the search can stop at
# another failed property first, and ce1 needs four to end in time.
MODEL_RUNS := \
  ordering_messages:protocol:-:pass:4 \
  ordering_messages:reset:QUEUES=1,RESET_RULE=true,MAP_WRITE=true:pass:4 \
  publisher_pipeline:cycle:-:pass:4 \
  ordering_messages:ce1-held-open:OPEN_BYPASS=false:deadlock:4 \
  ordering_messages:ce2-open-order-reads:READ_OPEN_ORDER=true:deadlock:1 \
  ordering_messages:ce3-dat-before-req:DAT_AFTER_REQ_CREDIT=false:DAT_ahead_of_its_REQ:1 \
  ordering_messages:ce4-entry-freed-early:ENTRY_FREE_AT_RELEASE=true,DISPATCH_LIMIT=false:completion_ahead_of_the_job:1 \
  ordering_messages:ce5-no-dispatch-limit:DISPATCH_LIMIT=false,QUEUES=1:deadlock:1 \
  publisher_pipeline:ce6-no-clear:CLEAR_AFTER_RESET=false:record_data_lost:1 \
  publisher_pipeline:ce7-compare-at-issue:COMPARE_AT_DATA=false:record_released_before_it_was_parked:1 \
  publisher_pipeline:ce8-scan-first:PARK_FIRST=false:park_dropped:1

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  model=$$(echo $$run | cut -d: -f1); \
	  name=$$(echo $$run | cut -d: -f2); \
	  constants=$$(echo $$run | cut -d: -f3 | tr ',' ' '); \
	  outcome=$$(echo $$run | cut -d: -f4 | tr '_' ' '); \
	  base=$(MODEL_BUILD)/$$model-$$name; \
	  cp $(MODEL_SOURCE)/$$model.m $$base.m; \
	  for pair in $$constants; do \
	    [ "$$pair" = "-" ] && continue; \
	    constant=$${pair%%=*}; value=$${pair#*=}; \
	    sed -i "s/^\(  $$constant *: *\)[a-z0-9]*;/\1$$value;/" $$base.m; \
	    grep -q "^  $$constant *: *$$value;" $$base.m || { echo "FAIL $$model $$name: no constant $$constant"; exit 1; }; \
	  done; \
	  threads=$$(echo $$run | cut -d: -f5); \
	  rumur $(MODEL_RUMUR) --threads $$threads -o $$base.c $$base.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$base.log | tail -1); \
	  if [ "$$outcome" = "pass" ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $$base.log; then \
	      echo "PASS $$model $$name: $$states, $$seconds s"; \
	    else \
	      echo "FAIL $$model $$name: exit $$status after $$seconds s, see $$base.log"; failed=1; \
	    fi; \
	  else \
	    if [ $$status -eq 1 ] && grep -q -i "$$outcome" $$base.log; then \
	      echo "PASS $$model $$name: counterexample '$$outcome' found, $$states, $$seconds s"; \
	    else \
	      echo "FAIL $$model $$name: counterexample '$$outcome' not found (exit $$status), see $$base.log"; failed=1; \
	    fi; \
	  fi; \
	done; \
	exit $$failed
