MODEL_DIR := build/model
MODEL_NAMES := ha_messages ha_alloc_pipeline
MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMURFLAGS := --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16 -pthread

$(MODEL_BINARIES): $(MODEL_DIR)/%: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMURFLAGS) --threads $(MODEL_THREADS) --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c

# a verifier exits non-zero on an error, a failed liveness or cover property, and a time-out
.PHONY: model
model: $(MODEL_BINARIES)
	@cd $(MODEL_DIR) && failed=0 && for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  if timeout $(MODEL_TIMEOUT) ./$$name > $$name.log 2>&1; then result=pass; else result="FAIL (exit $$?)"; failed=1; fi; \
	  echo "$$name: $$result, $$(grep -o '[0-9]* states, [0-9]* rules fired' $$name.log), $$(( $$(date +%s) - start )) s, log $(MODEL_DIR)/$$name.log"; \
	done; \
	exit $$failed

# each hazard switch turned off must give an error trace, on one thread for the shortest one
MODEL_HAZARDS := \
  ha_messages:SNOOP_DATA_SETS_DIRTY_ONLY \
  ha_messages:WAIT_FOR_GRANT \
  ha_messages:SNOOP_LOCAL_DIE \
  ha_messages:MARK_STALE_WRITEBACKS \
  ha_messages:ANSWER_AFTER_WRITEBACK_GRANT \
  ha_messages:DROP_ANSWERED_WRITEBACK \
  ha_messages:WRITE_LINE_AFTER_WRITEBACK_COMP \
  ha_messages:RETIRE_WHEN_NOTHING_OWED \
  ha_messages:MODIFY_ONLY_UNIQUE \
  ha_messages:DROP_UNIQUE_DIE_AT_RETIRE \
  ha_alloc_pipeline:SNOOP_STATUS_IN_FLOPS \
  ha_alloc_pipeline:PROMOTE_LINK_AT_RETIRE \
  ha_alloc_pipeline:HOLD_FROM_SHARED_POOL \
  ha_alloc_pipeline:REFUSE_MINIMUM_OVERFLOW \
  ha_alloc_pipeline:KEEP_SHARED_ENTRY \
  ha_alloc_pipeline:CLEAR_STARVATION_WHEN_DISABLED

.PHONY: model-hazards
model-hazards:
	@mkdir -p $(MODEL_DIR)/hazards && failed=0 && for item in $(MODEL_HAZARDS); do \
	  name=$${item%%:*}; switch=$${item#*:}; base=$(MODEL_DIR)/hazards/$$switch; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" model/murphi/$$name.m > $$base.m; \
	  if ! grep -q "^  $$switch: false;" $$base.m; then echo "$$switch: FAIL (no such switch in $$name)"; failed=1; continue; fi; \
	  rumur $(MODEL_RUMURFLAGS) --threads 1 --output $$base.c $$base.m && cc $(MODEL_CFLAGS) -o $$base $$base.c || { echo "$$switch: FAIL (build)"; failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "error trace for the error" $$base.log; then \
	    echo "$$switch: caught in $$(grep -c '^Rule' $$base.log) steps, $$(sed -n '/error trace for the error/{n;n;p;}' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else echo "$$switch: FAIL (not caught, exit $$code)"; failed=1; fi; \
	done; \
	exit $$failed
