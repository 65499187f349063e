MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# MODEL CHECK MUST PASS
# $(1) model name
define model_pass
rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_SOURCE)/$(1).m
cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1; \
if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
  echo "model $(1): FAIL (exit $$status, see $(MODEL_BUILD)/$(1).log)"; exit 1; \
fi; \
echo "model $(1): pass"
endef

# MODEL CHECK MUST FIND A GIVEN ERROR
# $(1) model name, $(2) constant set to false, $(3) expected error text
define model_expect
sed 's/^  $(2): true;/  $(2): false;/' $(MODEL_SOURCE)/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
grep -q '^  $(2): false;' $(MODEL_BUILD)/$(1)_$(2).m
rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c -lpthread
status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1 || status=$$?; \
if [ $$status -ne 1 ] || ! grep -q '$(3)' $(MODEL_BUILD)/$(1)_$(2).log; then \
  echo "model $(1) with $(2) false: FAIL, expected '$(3)' (exit $$status, see $(MODEL_BUILD)/$(1)_$(2).log)"; exit 1; \
fi; \
echo "model $(1) with $(2) false: pass, found '$(3)'"
endef

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	$(call model_pass,bank_protocol)
	$(call model_expect,bank_protocol,KEEP_ORDER,deadlock)
	$(call model_expect,bank_protocol,ROW_FLAG_AT_ISSUE,write to a row that is waiting to drain)
	$(call model_pass,acc_pipeline)
	$(call model_expect,acc_pipeline,FORWARD,stale partial sum used by the adder)
	$(call model_expect,acc_pipeline,OLDER_WINS,vectors commit out of order or a vector was lost)
	$(call model_expect,acc_pipeline,DRAIN_AFTER_COMMIT,drained row differs from the sum of its committed vectors)
