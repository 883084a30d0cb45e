# Murphi models of the DPE protocol and pipeline

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
MURPHI_CHECKS := dpe_protocol dpe_pipeline_quota dpe_pipeline_context

RUMUR ?= rumur
CC ?= cc

.PHONY: model model-tools
.SECONDARY:

model: $(addprefix model-,$(MURPHI_CHECKS))

# Install the checker when the machine lacks it
model-tools:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur

$(MURPHI_BUILD)/dpe_protocol.m: $(MURPHI_DIR)/dpe_protocol.m
	@mkdir -p $(MURPHI_BUILD)
	cp $< $@

# Check the pipeline model in its two parts
$(MURPHI_BUILD)/dpe_pipeline_quota.m: $(MURPHI_DIR)/dpe_pipeline.m
	@mkdir -p $(MURPHI_BUILD)
	sed 's/^  CHECK_QUOTA: .*;/  CHECK_QUOTA: true;/' $< > $@
	grep -q '^  CHECK_QUOTA: true;' $@

$(MURPHI_BUILD)/dpe_pipeline_context.m: $(MURPHI_DIR)/dpe_pipeline.m
	@mkdir -p $(MURPHI_BUILD)
	sed 's/^  CHECK_QUOTA: .*;/  CHECK_QUOTA: false;/' $< > $@
	grep -q '^  CHECK_QUOTA: false;' $@

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m | model-tools
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier. An error, a crash or a time-out fails the target.
model-%: $(MURPHI_BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) ./$< > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	grep -v '^[[:space:]]*thread' $(MURPHI_BUILD)/$*.log \
	  | grep -E 'states, |No error found|error\(s\) found|Assertion failed|Invariant|deadlock|liveness.*failed'; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q 'No error found' $(MURPHI_BUILD)/$*.log
