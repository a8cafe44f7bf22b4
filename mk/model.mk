MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
MODEL_CC := cc -O2 -mcx16
RUMUR := rumur

MODELS := messages pipeline

# the pipeline model stops issuing after its request budget and then idles,
# which the default stuttering check would report as a deadlock
RUMUR_FLAGS_messages :=
RUMUR_FLAGS_pipeline := --deadlock-detection off

# model:constant=value, each expected to make its model fail
MODEL_FAULTS := \
  messages:GO_KEEPS_SHARED=true \
  messages:DONE_ON_PENDING_FILL=true \
  messages:DEFER_ON_DEFERRED_READ=true \
  messages:FREE_FLUSHED_READS=true \
  messages:DEFERRED_READ_FILLS_EXCLUSIVE=true \
  pipeline:FORWARD_FROM_L4=false \
  pipeline:VICTIM_AGAINST_PIPELINE=false \
  pipeline:RETRY_FREES_ENTRY=false \
  pipeline:RETIRE_CLEARS_PIPELINE=false \
  pipeline:HISTORY_DEPTH=2

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.pass: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	rm -f $@
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -60 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log \
	  || { tail -60 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL, no verdict"; exit 1; }
	@echo "model $*: PASS, $$(grep 'rules fired in' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' ')"
	touch $@

# every variant must end in a reported error, not a timeout or a build failure
model-faults: | $(MODEL_BUILD)
	@set -e; \
	for variant in $(MODEL_FAULTS); do \
	  model=$${variant%%:*}; setting=$${variant#*:}; \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  base=$(MODEL_BUILD)/$$model-$$name; \
	  sed "s/^  $$name: [a-z0-9]*;/  $$name: $$value;/" $(MODEL_SOURCE)/$$model.m > $$base.m; \
	  grep -q "^  $$name: $$value;" $$base.m \
	    || { echo "$$model $$name: constant not found"; exit 1; }; \
	  flags=$$( [ $$model = pipeline ] && echo "$(RUMUR_FLAGS_pipeline)" || echo "$(RUMUR_FLAGS_messages)" ); \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) $$flags --output $$base.c $$base.m; \
	  $(MODEL_CC) -o $$base $$base.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$base.log; then \
	    echo "$$model $$name=$$value: fails as expected: $$(awk '/error trace for the error/ {f = 1; next} f && NF {print; exit} /liveness property .* violated/ {print; exit}' $$base.log)"; \
	  else \
	    echo "$$model $$name=$$value: no error reported (exit $$status)"; exit 1; \
	  fi; \
	done
