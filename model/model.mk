MODEL_DIR := model
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16 -std=c11
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 1200
PYTHON ?= python3

# The pipeline model runs again at a second size for the write-back buffer,
# from a copy with BUFFER_CASES set.
MODEL_BUFFER_SRC := $(MODEL_BUILD)/rfc_buffer.m

# Each fault switch must make its model fail.
MODEL_FAULTS := \
  rfc_msg:BUG_NO_FILL_CANCEL \
  rfc_msg:BUG_DRAIN_BEFORE_DATA \
  rfc_msg:BUG_FREE_HELD_ENTRY \
  rfc_pipe:BUG_NO_FILL_CANCEL \
  rfc_pipe:BUG_NO_BYPASS \
  rfc_pipe:BUG_LANE_COUNT \
  rfc_buffer:BUG_OPEN_FORWARD_BANK \
  rfc_buffer:BUG_NO_RETIRE

.PHONY: model model-msg model-pipe model-buffer model-ref model-faults

model: model-msg model-pipe model-buffer model-ref

model-msg model-pipe model-buffer: model-%: $(MODEL_BUILD)/rfc_%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/rfc_$*.log 2>&1; \
	  status=$$?; grep -a -A2 "^Status" $(MODEL_BUILD)/rfc_$*.log; \
	  grep -a "states, " $(MODEL_BUILD)/rfc_$*.log; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/rfc_$*.log

model-ref:
	$(PYTHON) $(MODEL_DIR)/rfc_ref.py --selftest

$(MODEL_BUFFER_SRC): $(MODEL_DIR)/rfc_pipe.m
	mkdir -p $(MODEL_BUILD)
	sed "s/^\(  BUFFER_CASES:\) false;/\1 true;/" $< > $@
	grep -q "^  BUFFER_CASES: true;" $@

$(MODEL_BUILD)/rfc_buffer: $(MODEL_BUFFER_SRC)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

$(MODEL_BUILD)/rfc_%: $(MODEL_DIR)/rfc_%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

model-faults: $(MODEL_BUFFER_SRC)
	mkdir -p $(MODEL_BUILD)/faults
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; switch=$${fault##*:}; base=$(MODEL_BUILD)/faults/$$name.$$switch; \
	  source=$(MODEL_DIR)/$$name.m; [ -f $$source ] || source=$(MODEL_BUILD)/$$name.m; \
	  sed "s/^\(  $$switch:\) false;/\1 true;/" $$source > $$base.m; \
	  grep -q "^  $$switch: true;" $$base.m || { echo "$$fault: switch not found"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$base.log; then \
	    echo "$$fault: fails as it must ($$(grep -a -m1 -A2 'error trace for' $$base.log | tail -n 1 | sed 's/^[[:space:]]*//'))"; \
	  else \
	    echo "$$fault: NOT detected (exit $$status)"; exit 1; \
	  fi; \
	done
	sed "s/source.staged = data$$/source.staged = None/" $(MODEL_DIR)/rfc_ref.py > $(MODEL_BUILD)/faults/rfc_ref_no_bypass.py
	! $(PYTHON) $(MODEL_BUILD)/faults/rfc_ref_no_bypass.py --selftest
