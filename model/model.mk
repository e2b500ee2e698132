# ============================================================================
# model.mk  Reference model self-test and Murphi model runs
# ============================================================================

MODEL_BUILD   := build/model
MODEL_CC      := cc -O2 -mcx16
MURPHI_MODELS := link_establishment buffer_release

.PHONY: model model-murphi model-self-test model-vectors model-rule

model: model-murphi model-self-test

model-self-test:
	python3 model/jrx_link_model.py --self-test

model-vectors:
	python3 model/jrx_link_model.py --write-vectors tests/cases

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

model-murphi: $(addprefix $(MODEL_BUILD)/,$(MURPHI_MODELS))
	@for name in $(MURPHI_MODELS); do \
	  start=$$SECONDS; \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  echo "$$name: exit $$status, $$((SECONDS - start)) s, $$(grep -E 'states, ' $(MODEL_BUILD)/$$name.log)"; \
	  if [ $$status -ne 0 ]; then grep -E -A2 'failed|violated|error trace' $(MODEL_BUILD)/$$name.log; exit 1; fi; \
	done

# One decided rule set back to the interface as written, which stops at its
# counterexample, for example
#   make model-rule MODEL=link_establishment RULE=HOLD_REQUEST
model-rule:
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  $(RULE): true;/  $(RULE): false;/' model/$(MODEL).m > $(MODEL_BUILD)/$(MODEL)_$(RULE).m
	grep -q '^  $(RULE): false;' $(MODEL_BUILD)/$(MODEL)_$(RULE).m
	rumur --output $(MODEL_BUILD)/$(MODEL)_$(RULE).c $(MODEL_BUILD)/$(MODEL)_$(RULE).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(MODEL)_$(RULE) $(MODEL_BUILD)/$(MODEL)_$(RULE).c -lpthread
	-$(MODEL_BUILD)/$(MODEL)_$(RULE) > $(MODEL_BUILD)/$(MODEL)_$(RULE).log 2>&1
	@grep -E 'failed|violated|No error|reached|without|states, ' $(MODEL_BUILD)/$(MODEL)_$(RULE).log | head -3
