# Murphi models of the ordering rules, run by `make model` (not in CI)

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_DIR := build/model
MODEL_RUMUR := rumur
MODEL_RUMUR_FLAGS := --threads 1 --deadlock-detection stuck
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIME_LIMIT := 300

# $(call model_check,run,model,overrides,expected)
# Copies model/<model>.m with the NAME=VALUE overrides applied to its
# constants, generates and compiles the verifier, runs it under the time limit
# and judges the log. The expected result is "pass", or a string that the error
# report must contain. A run with a fault switched in must fail with that
# report, which shows that the check finds the fault.
define model_check
command -v $(MODEL_RUMUR) > /dev/null || { echo "model $(1): FAIL, $(MODEL_RUMUR) not found"; exit 1; }; \
command -v $(MODEL_CC) > /dev/null || { echo "model $(1): FAIL, $(MODEL_CC) not found"; exit 1; }; \
mkdir -p $(MODEL_DIR); \
work=$(MODEL_DIR)/$(1); \
cp model/$(2).m $$work.m || { echo "model $(1): FAIL, model/$(2).m missing"; exit 1; }; \
for pair in $(3); do \
  const=$${pair%%=*}; value=$${pair#*=}; \
  if [ "$$(grep -c "^  $$const: .*;$$" $$work.m)" != 1 ]; then \
    echo "model $(1): FAIL, constant $$const not found once in model/$(2).m"; exit 1; \
  fi; \
  sed -i "s/^  $$const: .*;$$/  $$const: $$value;/" $$work.m; \
  grep -q "^  $$const: $$value;$$" $$work.m || { echo "model $(1): FAIL, $$pair not applied"; exit 1; }; \
done; \
$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $$work.c $$work.m > $$work.gen.log 2>&1 \
  || { echo "model $(1): FAIL, code generation, see $$work.gen.log"; exit 1; }; \
$(MODEL_CC) $(MODEL_CFLAGS) -o $$work $$work.c -lpthread > $$work.cc.log 2>&1 \
  || { echo "model $(1): FAIL, compile, see $$work.cc.log"; exit 1; }; \
start=$$(date +%s); \
timeout $(MODEL_TIME_LIMIT) ./$$work > $$work.log 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' $$work.log | tail -1); \
if [ $$status = 124 ]; then \
  echo "model $(1): FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; \
fi; \
if [ -z "$$states" ]; then \
  echo "model $(1): FAIL, no state count in $$work.log (exit $$status)"; exit 1; \
fi; \
if [ '$(4)' = pass ]; then \
  if [ $$status = 0 ] && grep -q "No error found" $$work.log; then \
    echo "model $(1): pass, $$states states, $$seconds s"; \
  else \
    echo "model $(1): FAIL, error found, see $$work.log"; exit 1; \
  fi; \
else \
  if [ $$status != 0 ] && grep -q "error(s) found" $$work.log && grep -qF '$(4)' $$work.log; then \
    echo "model $(1): pass, fails as expected ($(4)), $$states states, $$seconds s"; \
  else \
    echo "model $(1): FAIL, expected an error report with '$(4)', see $$work.log"; exit 1; \
  fi; \
fi
endef

MODEL_TARGETS := model-messages model-messages-power-fail \
  model-messages-no-victim model-messages-reads-first \
  model-pipeline-writes model-pipeline-reads model-pipeline-power-fail \
  model-pipeline-full-row model-pipeline-no-row-bypass \
  model-pipeline-full-flag-early model-pipeline-wait-bars-row \
  model-pipeline-check-before-compare

# The pipeline model is too large to run whole inside the time limit, so it
# runs in four configurations that together cover its cases.
MODEL_WRITES := READS=false POWER_FAIL=false
MODEL_READS := WRITES=1 POWER_FAIL=false
MODEL_POWER_FAIL := WRITES=1 ENTRIES=2
MODEL_FULL_ROW := LINES=3 HIGH_WATERMARK=3 WRITES=1 READS=false POWER_FAIL=false MARKS=false

.PHONY: model $(MODEL_TARGETS)
model: $(MODEL_TARGETS)

# message model, without and with power fail
model-messages:
	@$(call model_check,messages,wpq_messages,POWER_FAIL=false,pass)

model-messages-power-fail:
	@$(call model_check,messages_power_fail,wpq_messages,,pass)

# faults: no victim drain of a full row, reads ahead of drains in a flush
model-messages-no-victim:
	@$(call model_check,messages_no_victim,wpq_messages,POWER_FAIL=false VICTIM_DRAIN=false,deadlock)

model-messages-reads-first:
	@$(call model_check,messages_reads_first,wpq_messages,FLUSH_DRAINS_FIRST=false,flush finishes)

# pipeline model
model-pipeline-writes:
	@$(call model_check,pipeline_writes,wpq_pipeline,$(MODEL_WRITES),pass)

model-pipeline-reads:
	@$(call model_check,pipeline_reads,wpq_pipeline,$(MODEL_READS),pass)

model-pipeline-power-fail:
	@$(call model_check,pipeline_power_fail,wpq_pipeline,$(MODEL_POWER_FAIL),pass)

model-pipeline-full-row:
	@$(call model_check,pipeline_full_row,wpq_pipeline,$(MODEL_FULL_ROW),pass)

# faults: no row bypass into the written-back row, the full flag taken at W1,
# a waiting first beat that bars its row, the same-line check a cycle before
# the compare
model-pipeline-no-row-bypass:
	@$(call model_check,pipeline_no_row_bypass,wpq_pipeline,$(MODEL_WRITES) ROW_BYPASS=false,lookup missed a line that is held)

model-pipeline-full-flag-early:
	@$(call model_check,pipeline_full_flag_early,wpq_pipeline,$(MODEL_WRITES) FULL_AT_ACCESS=false,byte-valid word read as a mask holds a line address)

model-pipeline-wait-bars-row:
	@$(call model_check,pipeline_wait_bars_row,wpq_pipeline,$(MODEL_FULL_ROW) WAIT_LEAVES_ROW=false,the slice gets quiet)

model-pipeline-check-before-compare:
	@$(call model_check,pipeline_check_before_compare,wpq_pipeline,$(MODEL_WRITES) ENTRIES=2 CHECK_WITH_COMPARE=false,second line of one address outstanding)

.DEFAULT_GOAL := $(model_saved_goal)
