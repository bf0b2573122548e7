# Murphi models, run with `make model` outside CI

PROTOCOL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT := $(patsubst %/,%,$(dir $(PROTOCOL_DIR)))/build/protocol
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc -O2 -mcx16

# Models that must pass, and variants that must fail with the given message.
# Each variant changes a constant or two to a design or a host spacing that was
# ruled out, so a model that stops finding its counterexample has lost a check.
MODEL_PASS := messages pipeline
MODEL_FAIL := messages-no-drain messages-alternate messages-alternate-lone \
  pipeline-same-edge pipeline-write-gap

messages_deadlock := stuck
pipeline_deadlock := off

messages-no-drain_source := messages
messages-no-drain_edit := s/^  DRAIN: 1;/  DRAIN: 0;/
messages-no-drain_expect := stale buffer word sent

messages-alternate_source := messages
messages-alternate_edit := s/^  ALTERNATE: 0;/  ALTERNATE: 1;/
messages-alternate_expect := burst sent with another burst's data

messages-alternate-lone_source := messages
messages-alternate-lone_edit := s/^  ALTERNATE: 0;/  ALTERNATE: 1;/; s/^  BUSY_CHANNELS: 2;/  BUSY_CHANNELS: 1;/
messages-alternate-lone_expect := deadlock

pipeline-same-edge_source := pipeline
pipeline-same-edge_edit := s/^  READ_RETURN_0: RL + 11;/  READ_RETURN_0: RL + 10;/; s/^  READ_RETURN_1: RL + 12;/  READ_RETURN_1: RL + 11;/
pipeline-same-edge_expect := word read on or before the edge that writes it

pipeline-write-gap_source := pipeline
pipeline-write-gap_edit := s/^  WRITE_GAP: 2;/  WRITE_GAP: 1;/
pipeline-write-gap_expect := host write data of two bursts on one edge

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAIL:%=$(MODEL_OUT)/%.fail)
	@for name in $(MODEL_PASS) $(MODEL_FAIL); do \
	  printf '%-24s %s\n' $$name "$$(grep -h 'states,' $(MODEL_OUT)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

# Model sources
$(MODEL_OUT)/messages.m $(MODEL_OUT)/pipeline.m: $(MODEL_OUT)/%.m: $(PROTOCOL_DIR)/%.m
	@mkdir -p $(@D)
	cp $< $@

define model_variant
$$(MODEL_OUT)/$(1).m: $$(PROTOCOL_DIR)/$$($(1)_source).m
	@mkdir -p $$(@D)
	sed -e "$$($(1)_edit)" $$< > $$@
	@! cmp -s $$< $$@ || { echo "$(1): edit changed nothing"; exit 1; }
endef
$(foreach name,$(MODEL_FAIL),$(eval $(call model_variant,$(name))))

# Verifiers
$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(or $($*_deadlock),$($($*_source)_deadlock)) \
	  --counterexample-trace full --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

.SECONDARY: $(foreach name,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_OUT)/$(name).m $(MODEL_OUT)/$(name).c $(MODEL_OUT)/$(name).verifier)

# Runs
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	echo "run time: $$(( $$(date +%s) - start )) s" >> $(MODEL_OUT)/$*.log; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  touch $@; \
	else \
	  echo "$*: FAIL (exit $$status), see $(MODEL_OUT)/$*.log"; exit 1; \
	fi

$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	echo "run time: $$(( $$(date +%s) - start )) s" >> $(MODEL_OUT)/$*.log; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF "$($*_expect)" $(MODEL_OUT)/$*.log; then \
	  touch $@; \
	else \
	  echo "$*: expected counterexample not found (exit $$status), see $(MODEL_OUT)/$*.log"; exit 1; \
	fi

.PHONY: model-clean
model-clean:
	rm -rf $(MODEL_OUT)
