# Murphi models of the DPE protocol and pipeline

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
MURPHI_MODELS := dpe_protocol dpe_pipeline

RUMUR ?= rumur
CC ?= cc

.PHONY: model model-tools $(addprefix model-,$(MURPHI_MODELS))

model: $(addprefix model-,$(MURPHI_MODELS))

# Install the checker when the machine lacks it
model-tools:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m | model-tools
	@mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier and fail unless it reports no error. A time-out fails too.
model-%: $(MURPHI_BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) ./$< > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v '^[[:space:]]*thread' $(MURPHI_BUILD)/$*.log | grep -E 'states, |error\(s\) found|failed|deadlock' ; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	test $$status -eq 0 && grep -q '0 error(s) found\|No error found' $(MURPHI_BUILD)/$*.log
