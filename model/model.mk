MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODELS := srob_messages srob_pipeline

# Each fault sets one switch of a model back to the faulty design and must
# give an error trace: model:constant:value. More constant:value pairs may
# follow, for a fault whose trace needs a larger size than the model's own.
MODEL_FAULTS := \
  srob_messages:FIX_WINDOW:false \
  srob_messages:CLEAR_PASSING:0 \
  srob_messages:FIX_MATCH_UNTIL_GRANT:false \
  srob_messages:FIX_CLEAR_TAG:false \
  srob_messages:FIX_NOTICE_CREDIT:false \
  srob_messages:FIX_FILL_ACK:false \
  srob_messages:FIX_ACK_INDEPENDENT:false \
  srob_messages:DEFER_ACK_FROM_NOTICE:true \
  srob_messages:FIX_CREDIT_HOLD_BACK:false \
  srob_messages:FIX_HOLD_INVALIDATION:false \
  srob_messages:FIX_HOLD_PAST_POP:false \
  srob_messages:FIX_NO_READ_AFTER_INV:false \
  srob_messages:FIX_CLEAR_BEFORE_NOTICE:false \
  srob_pipeline:FIX_MATCH_UNTIL_GRANT:false \
  srob_pipeline:FIX_GRANT_AFTER_MERGE:false \
  srob_pipeline:FIX_ENTRY_KEEPS_CREDIT:false \
  srob_pipeline:FIX_RELEASE_PAUSE:false \
  srob_pipeline:FIX_WAIT_OLD_ONLY:false \
  srob_pipeline:FIX_HOLD_INVALIDATION:false \
  srob_pipeline:FIX_HOLD_PAST_POP:false \
  srob_pipeline:FIX_CLEAR_PASSES_WAIT:false \
  srob_pipeline:FIX_CLEAR_TURNS:false \
  srob_pipeline:FIX_CLEAR_BEFORE_NOTICE:false:LINE_COUNT:3 \
  srob_pipeline:CREDIT_HOLD_BACK:0

.PHONY: model model-faults model-probes

model:
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in $(MODELS); do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  echo "model $$name"; \
	  status=0; \
	  /usr/bin/time -f "model $$name wall %e s" timeout $(MODEL_TIME_LIMIT) \
	    $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  tail -n 4 $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

# A fault run passes only when the checker reports an error. A time-out or a
# switch that is missing from the model fails it.
model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@missed=0; for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; settings=$${fault#*:}; \
	  variant=$(MODEL_DIR)/faults/$$name-$$(echo $$settings | tr ':' '-'); \
	  cp model/$$name.m $$variant.m; found=1; \
	  while [ -n "$$settings" ]; do \
	    constant=$${settings%%:*}; settings=$${settings#*:}; value=$${settings%%:*}; \
	    case $$settings in *:*) settings=$${settings#*:};; *) settings=;; esac; \
	    sed -i -E "s/^(  $$constant : )[^;]*;/\1$$value;/" $$variant.m; \
	    grep -Eq "^  $$constant : $$value;" $$variant.m || found=0; \
	  done; \
	  if [ $$found -eq 0 ]; then \
	    echo "fault $$fault: switch not found"; missed=1; continue; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) --output $$variant.c $$variant.m \
	    && cc -O2 -mcx16 -o $$variant $$variant.c -lpthread || { missed=1; continue; }; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $$variant > $$variant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q "error(s) found" $$variant.log; then \
	    echo "fault $$fault: NO TRACE (exit $$status)"; missed=1; continue; \
	  fi; \
	  echo "fault $$fault: $$(grep -m1 -A2 'error trace for' $$variant.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  grep -m1 "states, " $$variant.log; \
	done; \
	exit $$missed

# PROBES
# Switches that are no fault of the design. A trace probe must give an error trace: each bound of
# the wait for noted clears set below the largest wait the model reaches. A pass probe must explore
# its whole space with no error: one cycle of credit hold-back, a clear that passes the allocate
# alone, held entries counted in the message model's wait, and lookups with no parity error, where
# an allocate over a valid way has no exception.
MODEL_TRACE_PROBES := \
  srob_messages:NOTED_LIMIT:1 \
  srob_pipeline:NOTED_WAIT_LIMIT:1
MODEL_PASS_PROBES := \
  srob_pipeline:CREDIT_HOLD_BACK:1 \
  srob_messages:CLEAR_PASSING:1 \
  srob_messages:FIX_WAIT_OLD_ONLY:false \
  srob_pipeline:PARITY_HITS:false

model-probes:
	@mkdir -p $(MODEL_DIR)/probes
	@failed=0; for probe in $(MODEL_TRACE_PROBES:%=trace:%) $(MODEL_PASS_PROBES:%=pass:%); do \
	  expect=$${probe%%:*}; probe=$${probe#*:}; \
	  name=$${probe%%:*}; rest=$${probe#*:}; constant=$${rest%%:*}; value=$${rest#*:}; \
	  variant=$(MODEL_DIR)/probes/$$name-$$constant-$$value; \
	  sed -E "s/^(  $$constant : )[^;]*;/\1$$value;/" model/$$name.m > $$variant.m; \
	  if ! grep -Eq "^  $$constant : $$value;" $$variant.m; then \
	    echo "probe $$probe: switch not found"; failed=1; continue; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) --output $$variant.c $$variant.m \
	    && cc -O2 -mcx16 -o $$variant $$variant.c -lpthread || { failed=1; continue; }; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $$variant > $$variant.log 2>&1 || status=$$?; \
	  if [ $$expect = trace ] && [ $$status -ne 124 ] && grep -q "error(s) found" $$variant.log; then \
	    echo "probe $$probe: trace as expected, $$(grep -m1 -A2 'error trace for' $$variant.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  elif [ $$expect = pass ] && [ $$status -eq 0 ] && grep -q "No error found" $$variant.log; then \
	    echo "probe $$probe: no error, as expected"; \
	  else \
	    echo "probe $$probe: expected $$expect, got exit $$status, see $$variant.log"; failed=1; continue; \
	  fi; \
	  grep -m1 "states, " $$variant.log; \
	done; \
	exit $$failed
