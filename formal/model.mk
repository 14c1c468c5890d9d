# Protocol models in Murphi, checked with rumur (Debian package rumur). Not part of CI.
#
#   make model           check every model, each within MODEL_TIME_LIMIT seconds
#   make model-mutants   turn off each protocol rule in turn and expect its counterexample

MODEL_BUILD = $(BUILD)/model
MODEL_NAMES = context_messages context_pipeline config_handshake
MODEL_THREADS = 4
MODEL_TIME_LIMIT = 300
MODEL_CC = cc
MODEL_CFLAGS = -O2 -mcx16

# model:rule pairs; each rule is a constant that is true in the checked model
MODEL_RULES = \
  context_messages:SWITCH_WAITS_FOR_SPILL \
  context_messages:RESTORE_WAITS_FOR_SPILL_READ \
  context_messages:RESHUFFLE_MARKS_DIRTY \
  context_messages:FRESH_RESTORE_MARKS_DIRTY \
  context_messages:HEADER_LOAD_WAITS_FOR_STORE \
  context_messages:RESTORE_WAITS_FOR_SPILL_STORE \
  context_pipeline:IDLE_COUNTS_TAKEN_BEAT \
  context_pipeline:MARK_OPS_AFTER_SWITCH \
  context_pipeline:MARK_ENDS_AT_HEADER \
  context_pipeline:IDLE_COUNTS_HEADER_CYCLE \
  context_pipeline:RESTORED_WAITS_FOR_LANE_WRITES \
  config_handshake:CORE_REALIGNS \
  config_handshake:CORE_REALIGNS_UNTIL_LINKED \
  config_handshake:RING_WAITS_FOR_LINK \
  config_handshake:RING_ALIVE_RESETS_HIGH

.PHONY: model model-mutants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
	@for name in $(MODEL_NAMES); do \
	  printf '%-20s %s\n' $$name "$$(grep -h 'states, .* rules fired' $(MODEL_BUILD)/$$name.log)"; \
	done

$(MODEL_BUILD)/%.c: formal/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is kept only for a model that passes; a failing run leaves its trace in .fail.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@ $(MODEL_BUILD)/$*.fail
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.fail 2>&1 || true
	@if grep -q 'No error found' $(MODEL_BUILD)/$*.fail; then \
	  mv $(MODEL_BUILD)/$*.fail $@; \
	else \
	  grep -m1 -A2 'error trace\|Killed\|Terminated' $(MODEL_BUILD)/$*.fail; \
	  echo "$*: failed or ran past $(MODEL_TIME_LIMIT) s, see $(MODEL_BUILD)/$*.fail"; \
	  exit 1; \
	fi

model-mutants:
	@mkdir -p $(MODEL_BUILD)/mutants
	@failed=0; \
	for pair in $(MODEL_RULES); do \
	  name=$${pair%%:*}; rule=$${pair#*:}; \
	  base=$(MODEL_BUILD)/mutants/$$name-$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" formal/$$name.m > $$base.m; \
	  rumur --quiet --threads 1 --deadlock-detection stuck --output $$base.c $$base.m && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread && \
	  timeout $(MODEL_TIME_LIMIT) $$base.verifier > $$base.log 2>&1; \
	  if grep -q 'error trace' $$base.log; then \
	    printf '%-18s %-32s %s\n' $$name $$rule "$$(grep -m1 'failed' $$base.log | sed 's/^[[:space:]]*//; s/.*: //')"; \
	  else \
	    printf '%-18s %-32s %s\n' $$name $$rule "NO COUNTEREXAMPLE"; failed=1; \
	  fi; \
	done; \
	exit $$failed
