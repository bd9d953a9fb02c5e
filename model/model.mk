# models ahead of the RTL: the Murphi models of the buffer protocol and of one
# bank's pipeline, and the cycle model of the write path

MODEL_BUILD   := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
PYTHON        ?= python3
MODEL_REVISION ?= A0

PROTOCOL_RULES := HOLD_OPERANDS FLUSH_CARRIED DRAIN_BEFORE_COMMAND PENDING_SET ORDERED_START CORE_HOLDS_AFTER_CUT
BANK_RULES     := FIRST_FORWARD SECOND_FORWARD NEWEST_FIRST CLEAR_BEFORE_LANES WRITTEN_WITH_READ WHOLE_WORD WAIT_FOR_DRAIN

.PHONY: model model-protocol model-bank cycle-model

model: model-protocol model-bank

model-protocol: MODEL_RULES = $(PROTOCOL_RULES)
model-bank: MODEL_RULES = $(BANK_RULES)

# each model must pass within the limit with every cover reached, and each copy
# with one rule switched off must end in an error trace
model-protocol model-bank: model-%:
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c model/murphi/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log || { tail -n 20 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	! grep 'hit 0 times' $(MODEL_BUILD)/$*.log
	grep -h 'cover\|states, ' $(MODEL_BUILD)/$*.log
	@for rule in $(MODEL_RULES); do \
	  sed "s/^  $$rule: true;/  $$rule: false;/" model/murphi/$*.m > $(MODEL_BUILD)/$*-$$rule.m; \
	  if cmp -s model/murphi/$*.m $(MODEL_BUILD)/$*-$$rule.m; then echo "$*: no rule $$rule"; exit 1; fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*-$$rule.c $(MODEL_BUILD)/$*-$$rule.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*-$$rule $(MODEL_BUILD)/$*-$$rule.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$*-$$rule > $(MODEL_BUILD)/$*-$$rule.log; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace' $(MODEL_BUILD)/$*-$$rule.log; then \
	    echo "$*: $$rule switched off gives no counterexample (exit $$status)"; exit 1; fi; \
	  echo "$*: $$rule switched off: $$(grep -m1 -E 'Assertion failed|failed$$|deadlock|violated' $(MODEL_BUILD)/$*-$$rule.log | sed 's/^[[:space:]]*//')"; \
	done

cycle-model:
	$(PYTHON) model/cycle_model.py --revision $(MODEL_REVISION)
