# Protocol models

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16 -pthread
MODEL_MESSAGES := model/channel_messages.m
MODEL_PIPELINE := model/command_pipeline.m

# Deeper tables for the pipeline faults that need two writes and two retries outstanding
MODEL_PIPELINE_DEEP := TAG_COUNT=4 QUEUE_DEPTH=4 BUFFER_DEPTH=3

# Build and run one model variant and judge its result.
# $(call model_check,NAME,SOURCE,FAULT,OVERRIDES,EXPECT)
# EXPECT is "pass", or a text that the counterexample must contain.
define model_check
	@echo "model: $(1): generating with FAULT_$(3) $(4)"
	@mkdir -p $(MODEL_DIR)
	@sed -e 's/^  FAULT : FAULT_NONE;/  FAULT : FAULT_$(3);/' \
	  $(foreach o,$(4),-e 's/^  $(firstword $(subst =, ,$(o))) : [0-9]*;/  $(subst =, : ,$(o));/') \
	  $(2) > $(MODEL_DIR)/$(1).m
	@grep -q '^  FAULT : FAULT_$(3);' $(MODEL_DIR)/$(1).m \
	  $(foreach o,$(4),&& grep -q '^  $(subst =, : ,$(o));' $(MODEL_DIR)/$(1).m) \
	  || { echo "model: $(1): FAIL, could not set FAULT_$(3) $(4)"; exit 1; }
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c
	@echo "model: $(1): checking, limit $(MODEL_TIMEOUT) s"
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states,' $(MODEL_DIR)/$(1).log | tail -n 1 | tr -d ,); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, cut off after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(5)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "model: $(1): PASS, $$states, $$elapsed s" | tee -a $(MODEL_DIR)/summary.txt; \
	  else \
	    echo "model: $(1): FAIL, exit status $$status"; \
	    grep -A 3 -e 'error trace' -e 'violated' $(MODEL_DIR)/$(1).log | head -n 8; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -q -e 'error trace' -e 'violated' $(MODEL_DIR)/$(1).log \
	  && grep -qF '$(5)' $(MODEL_DIR)/$(1).log; then \
	  grep -e 'fired\.$$' $(MODEL_DIR)/$(1).log > $(MODEL_DIR)/$(1).trace; \
	  echo "model: $(1): counterexample as expected ($(5)), $$(wc -l < $(MODEL_DIR)/$(1).trace) steps, $$states, $$elapsed s" \
	    | tee -a $(MODEL_DIR)/summary.txt; \
	else \
	  echo "model: $(1): FAIL, expected a counterexample with '$(5)', exit status $$status"; \
	  grep -A 3 -e 'error trace' -e 'violated' $(MODEL_DIR)/$(1).log | head -n 8; exit 1; \
	fi
endef

DATA_ERROR := read returned data other than the last accepted write
MAP_ERROR := read decoded with a lane map other than the one in force at its acceptance

.PHONY: model model-faults

# Run the fault variants on one thread, so that each gives the same shortest trace every time
model-faults: MODEL_THREADS := 1

model:
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/PASS $(MODEL_DIR)/summary.txt
	$(call model_check,messages,$(MODEL_MESSAGES),NONE,,pass)
	$(call model_check,messages-buffer2,$(MODEL_MESSAGES),NONE,BUFFER_DEPTH=2,pass)
	$(call model_check,pipeline,$(MODEL_PIPELINE),NONE,,pass)
	$(call model_check,pipeline-deep,$(MODEL_PIPELINE),NONE,$(MODEL_PIPELINE_DEEP) PROVE_COMPLETION=0,pass)
	@cp $(MODEL_DIR)/summary.txt $(MODEL_DIR)/PASS
	@echo "model: all models pass"

model-faults:
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/summary.txt
	$(call model_check,messages-match-after-issue,$(MODEL_MESSAGES),MATCH_AFTER_ISSUE,,$(DATA_ERROR))
	$(call model_check,messages-forward-on-arrival,$(MODEL_MESSAGES),FORWARD_ON_ARRIVAL,,$(DATA_ERROR))
	$(call model_check,messages-retry-in-queue,$(MODEL_MESSAGES),RETRY_IN_QUEUE,,deadlock)
	$(call model_check,messages-no-data-wait,$(MODEL_MESSAGES),NO_DATA_WAIT,,$(DATA_ERROR))
	$(call model_check,messages-free-at-issue,$(MODEL_MESSAGES),FREE_AT_ISSUE,,$(DATA_ERROR))
	$(call model_check,messages-free-before-copy,$(MODEL_MESSAGES),FREE_BEFORE_COPY,,$(DATA_ERROR))
	$(call model_check,messages-retry-passes-config,$(MODEL_MESSAGES),RETRY_PASSES_CONFIG,,RETRY passed a CONFIG)
	$(call model_check,messages-config-no-drain,$(MODEL_MESSAGES),CONFIG_NO_DRAIN,,$(MAP_ERROR))
	$(call model_check,messages-retry-fifo,$(MODEL_MESSAGES),RETRY_FIFO,BUFFER_DEPTH=2,$(DATA_ERROR))
	$(call model_check,pipeline-match-after-issue,$(MODEL_PIPELINE),MATCH_AFTER_ISSUE,,$(DATA_ERROR))
	$(call model_check,pipeline-forward-on-arrival,$(MODEL_PIPELINE),FORWARD_ON_ARRIVAL,,$(DATA_ERROR))
	$(call model_check,pipeline-retry-in-queue,$(MODEL_PIPELINE),RETRY_IN_QUEUE,$(MODEL_PIPELINE_DEEP),deadlock)
	$(call model_check,pipeline-no-data-wait,$(MODEL_PIPELINE),NO_DATA_WAIT,,$(DATA_ERROR))
	$(call model_check,pipeline-free-at-issue,$(MODEL_PIPELINE),FREE_AT_ISSUE,,$(DATA_ERROR))
	$(call model_check,pipeline-retry-passes-config,$(MODEL_PIPELINE),RETRY_PASSES_CONFIG,,RETRY passed a CONFIG)
	$(call model_check,pipeline-config-no-drain,$(MODEL_PIPELINE),CONFIG_NO_DRAIN,,$(MAP_ERROR))
	$(call model_check,pipeline-no-gap,$(MODEL_PIPELINE),NO_GAP,,missed the mc_rd gap)
	$(call model_check,pipeline-copy-first,$(MODEL_PIPELINE),COPY_FIRST,,missed the mc_rd gap)
	$(call model_check,pipeline-ready-one-free,$(MODEL_PIPELINE),READY_ONE_FREE,,overflow)
	@echo "model: every fault variant gives its counterexample"
