# Murphi models of the store's ordering and slot reuse (make model)

MODEL_DIR := build/model
MODEL_CFLAGS := -O2 -mcx16
RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --colour off

# $(1) run name, $(2) model, $(3) constant overrides, $(4) expected failure or empty
define model_run
	@mkdir -p $(MODEL_DIR)
	@sed -e '' $(foreach setting,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(setting))) : \).*;/\1$(word 2,$(subst =, ,$(setting)));/') \
		$(2) > $(MODEL_DIR)/$(1).m
	@rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@$(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ -z "$(4)" ]; then \
		if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
			echo "model $(1): pass, $$summary"; \
		else \
			echo "model $(1): FAIL, $$summary (see $(MODEL_DIR)/$(1).log)"; exit 1; \
		fi; \
	else \
		if [ $$status -ne 0 ] && grep -q '$(4)' $(MODEL_DIR)/$(1).log; then \
			echo "model $(1): fails as expected on \"$(4)\", $$summary"; \
		else \
			echo "model $(1): FAIL, expected \"$(4)\" (see $(MODEL_DIR)/$(1).log)"; exit 1; \
		fi; \
	fi
endef

.PHONY: model
model:
	$(call model_run,messages,formal/hos_messages.m,,)
	$(call model_run,messages_allocate_without_credit,formal/hos_messages.m,ALLOCATE_TAKES_CREDIT=0,write queue overflow)
	$(call model_run,messages_stale_update_keeps_credit,formal/hos_messages.m,STALE_UPDATE_RETURNS_CREDIT=0,write credits conserved)
	$(call model_run,messages_generation_wrap,formal/hos_messages.m,HANDLE_AGE_LIMITED=0,stale handle taken as valid)
	$(call model_run,pipeline_a0,formal/hos_bank_pipeline.m,REVISION=0 CHECK_WAIT=0,)
	$(call model_run,pipeline_b0,formal/hos_bank_pipeline.m,REVISION=1,)
	$(call model_run,pipeline_a0_write_wait,formal/hos_bank_pipeline.m,REVISION=0 READ_DEPTH=3 WAIT_BOUND=6,head write waits a bounded time)
