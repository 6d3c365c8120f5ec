# protocol models and directed cases, run from the project root

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
PYTHON ?= python3

MODEL_SRC := model/murphi
PIPELINE_DMA := -e 's/^  SLOTS: 3;/  SLOTS: 2;/' \
                -e 's/^  REPLAY_ENTRIES: 4;/  REPLAY_ENTRIES: 3;/' \
                -e 's/^  WQ_ENTRIES: 4;/  WQ_ENTRIES: 3;/' \
                -e 's/^  DMA_PORT: false;/  DMA_PORT: true;/'
PIPELINE_STREAM := -e 's/^  SLOTS: 3;/  SLOTS: 1;/' \
                   -e 's/^  BANKS: 2;/  BANKS: 1;/' \
                   -e 's/^  LINES: 2;/  LINES: 3;/' \
                   -e 's/^  STORE_LINES: 2;/  STORE_LINES: 3;/' \
                   -e 's/^  PARTIAL_LINES: 2;/  PARTIAL_LINES: 3;/' \
                   -e 's/^  REPLAY_ENTRIES: 4;/  REPLAY_ENTRIES: 3;/' \
                   -e 's/^  WQ_ENTRIES: 4;/  WQ_ENTRIES: 2;/' \
                   -e 's/^  DMA_PORT: false;/  DMA_PORT: true;/'
PIPELINE_RMW := -e 's/^  SLOTS: 3;/  SLOTS: 2;/' \
                -e 's/^  BANKS: 2;/  BANKS: 1;/' \
                -e 's/^  LINES: 2;/  LINES: 3;/' \
                -e 's/^  PARTIAL_LINES: 2;/  PARTIAL_LINES: 1;/' \
                -e 's/^  REPLAY_ENTRIES: 4;/  REPLAY_ENTRIES: 3;/' \
                -e 's/^  WQ_DEPTH: 1;/  WQ_DEPTH: 3;/' \
                -e 's/^  WQ_ENTRIES: 4;/  WQ_ENTRIES: 5;/'

# $(1) name, $(2) source, $(3) sed edits, $(4) settings that must be in the result,
# $(5) deadlock detection, $(6) expected error ("" for none)
define model_run
	@mkdir -p $(MODEL_BUILD)
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@for setting in $(4); do \
	  grep -q "^  $$(echo $$setting | tr = ' ' | sed 's/ /: /');" $(MODEL_BUILD)/$(1).m \
	    || { echo "MODEL $(1): setting $$setting not applied"; exit 1; }; \
	done
	$(RUMUR) --quiet --colour off --deadlock-detection $(5) --threads $(MODEL_THREADS) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout 300 $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	echo "MODEL $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | tail -1; \
	if [ -z "$(6)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    grep -A2 -E 'error trace for|violated' $(MODEL_BUILD)/$(1).log; \
	    echo "MODEL $(1): FAIL (log in $(MODEL_BUILD)/$(1).log)"; exit 1; \
	  fi; \
	  echo "MODEL $(1): PASS"; \
	else \
	  if [ $$status -eq 124 ] || ! grep -q "$(6)" $(MODEL_BUILD)/$(1).log; then \
	    echo "MODEL $(1): expected counterexample \"$(6)\" not found"; exit 1; \
	  fi; \
	  grep -E '^(Startstate|Rule) ' $(MODEL_BUILD)/$(1).log; \
	  echo "MODEL $(1): counterexample found as expected"; \
	fi
endef

.PHONY: model model-messages model-pipeline model-pipeline-dma model-pipeline-stream \
        model-pipeline-rmw model-faults cases cases-check

model: model-messages model-pipeline model-pipeline-dma model-pipeline-stream model-pipeline-rmw

model-messages:
	$(call model_run,messages,$(MODEL_SRC)/dmem_messages.m,-e '',,off,)

model-pipeline:
	$(call model_run,pipeline,$(MODEL_SRC)/dmem_pipeline.m,-e '',SLOTS=3 DMA_PORT=false,stuck,)

model-pipeline-dma:
	$(call model_run,pipeline_dma,$(MODEL_SRC)/dmem_pipeline.m,$(PIPELINE_DMA),SLOTS=2 DMA_PORT=true,stuck,)

model-pipeline-stream:
	$(call model_run,pipeline_stream,$(MODEL_SRC)/dmem_pipeline.m,$(PIPELINE_STREAM),SLOTS=1 LINES=3 DMA_PORT=true,stuck,)

model-pipeline-rmw:
	$(call model_run,pipeline_rmw,$(MODEL_SRC)/dmem_pipeline.m,$(PIPELINE_RMW),SLOTS=2 LINES=3 WQ_DEPTH=3,stuck,)

# literal readings of arbitration rules, each of which must still fail
model-faults: MODEL_THREADS := 1
model-faults:
	$(call model_run,fault_head_blocks,$(MODEL_SRC)/dmem_pipeline.m,$(PIPELINE_DMA) \
	  -e 's/^  HEAD_BLOCKS_BANK: false;/  HEAD_BLOCKS_BANK: true;/',HEAD_BLOCKS_BANK=true,stuck,no progress in an idle cycle)
	$(call model_run,fault_dma_write_waits,$(MODEL_SRC)/dmem_pipeline.m,$(PIPELINE_DMA) \
	  -e 's/^  DMA_WRITE_ALWAYS_WAITS: false;/  DMA_WRITE_ALWAYS_WAITS: true;/',DMA_WRITE_ALWAYS_WAITS=true,stuck,DMA read returned wrong data)
	$(call model_run,fault_dma_bit_kept,$(MODEL_SRC)/dmem_pipeline.m,$(PIPELINE_DMA) \
	  -e 's/^  NEW_ENTRY_KEEPS_DMA_BIT: false;/  NEW_ENTRY_KEEPS_DMA_BIT: true;/',NEW_ENTRY_KEEPS_DMA_BIT=true,stuck,no progress in an idle cycle)
	$(call model_run,fault_head_first,$(MODEL_SRC)/dmem_pipeline.m,$(PIPELINE_STREAM) \
	  -e 's/^  HEAD_BEFORE_AGED_READ: false;/  HEAD_BEFORE_AGED_READ: true;/',HEAD_BEFORE_AGED_READ=true,stuck,aged DMA read waits past its bound)
	$(call model_run,fault_blocked_drain,$(MODEL_SRC)/dmem_pipeline.m,$(PIPELINE_RMW) \
	  -e 's/^  BLOCKED_LINE_DRAINS: false;/  BLOCKED_LINE_DRAINS: true;/',BLOCKED_LINE_DRAINS=true,stuck,request lost its bank to a rule that does not apply)

cases:
	$(PYTHON) model/dmem_ref.py

cases-check:
	$(PYTHON) model/dmem_ref.py --check
