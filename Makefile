# DPE block: bench, reference model, flow and sign-off

SHELL := /bin/bash
SIGNOFF_THREADS ?= 8

.PHONY: all ci bench cases model-test early signoff-ci clean

all: ci

include flow.mk
-include model/murphi/model.mk

# Known-answer cases from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model/test_model.py

# Bench, lock and design checks through the sign-off command
bench:
	signoff run signoff/dpe.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff-bench

signoff-ci:
	signoff run signoff/dpe.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out build/signoff-ci

# Constraints and taps of the placed database in every mode and corner
early: ci-flow
	signoff run signoff/dpe.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_THREADS) --out build/signoff-early

# Everything CI runs on a landing
ci: model-test signoff-ci early

clean:
	rm -rf build/*
