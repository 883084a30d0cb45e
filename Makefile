# DPE block: bench, reference model, flow and sign-off

SHELL := /bin/bash
SIGNOFF_THREADS ?= 8

.PHONY: all ci grt-close-selftest bench bench-stages32 derate-check cases model-test formal formal-staging early signoff-ci own-checks own-checks-selftest signoff eco-port-check eco-port-check-selftest clean

all: ci

include flow.mk
include flow/netsim.mk
include flow/views.mk
include flow/ir_peak.mk
-include model/murphi/model.mk

# Known-answer cases from the reference model
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model/test_model.py

# Ring slave: dropping link_reset from the WAIT exit is equivalent once the core reset has its minimum length.
# Record FIFO: slot 7's clock gate passing the latched enable as the clock is invisible at the FIFO's ports in
# functional mode.
formal:
	formal/ring_slave_equiv.sh
	formal/record_fifo_equiv.sh

# Staging: bounded search for a trace that tells the J0 pop edit apart, and that the unchanged unit never pops an
# empty keystream FIFO (8 minutes on 4 threads on an idle machine, up to 30 allowed; outside CI)
formal-staging:
	formal/staging_equiv.sh

# Memory derates: the constraints hold the factors derived from the kit, and a file with other factors fails
derate-check:
	python3 scripts/macro_derate.py --check constraints/dpe_func.sdc constraints/dpe_shift.sdc
	! python3 scripts/macro_derate.py --check tests/cases/macro_derate_bad.sdc

# Bench, lock and design checks through the sign-off command
bench:
	signoff run signoff/dpe.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff-bench

# The same bench runs against a 32-stage build
bench-stages32:
	scripts/bench_stages.sh

signoff-ci:
	signoff run signoff/dpe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff-ci

# Constraints and taps of the placed database in every mode and corner
early: ci-flow
	signoff run signoff/dpe.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_THREADS) --out build/signoff-early

# The whole level from a clean checkout: the flow to GDS, the project's own netlist and clock checks, then
# every check of the sign-off command
FLOW_NETLIST = $(FLOW_RESULTS)/6_final.v

own-checks: flow-final
	status=0; \
	$(MAKE) flow-clock-report || status=1; \
	scripts/scan_shift.sh $(FLOW_NETLIST) 8 || status=1; \
	scripts/reset_xcheck.sh $(FLOW_NETLIST) || status=1; \
	$(MAKE) bist-netlist || status=1; \
	$(MAKE) views views-check || status=1; \
	$(MAKE) ir-peak || status=1; \
	echo "own-checks: exit $$status"; exit $$status

# The netlist checks must fail on the faults that they plant
own-checks-selftest:
	! scripts/scan_shift.sh --selftest cut --out build/scan_shift_cut $(FLOW_NETLIST) 8
	! scripts/scan_shift.sh --selftest swap --out build/scan_shift_swap $(FLOW_NETLIST) 8
	! scripts/reset_xcheck.sh --selftest cpl_valid --out build/reset_x_bad $(FLOW_NETLIST)
	$(MAKE) views-check-selftest
	$(MAKE) ir-peak-selftest
	openroad -no_init -no_splash -exit scripts/eco_footprint_selftest.tcl

# The close of the incremental global route must leave only a small overflow to the detailed router
grt-close-selftest:
	scripts/grt_close_selftest.sh

# The ECO stage's reading of the input-port paths at SS against sign-off's, on the finished block; reads the
# output of a sign-off run of that block (scripts/eco_port_check.py)
ECO_PORT_SIGNOFF ?= build/signoff
eco-port-check:
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/eco_port_reading.tcl > $(FLOW_REPORTS)/eco_port_reading.log 2>&1
	python3 scripts/eco_port_check.py --stage-log $(FLOW_ECO_OUT) \
		--reading-log $(FLOW_REPORTS)/eco_port_reading.log --signoff $(ECO_PORT_SIGNOFF)

# The comparison must fail on the cases kept with the tests where the two readings lie apart or one is missing
eco-port-check-selftest:
	scripts/eco_port_check_selftest.sh

# The own checks do not stop the sign-off run; any of the three failing fails the target
signoff: flow-final
	$(MAKE) own-checks; own=$$?; \
	signoff run signoff/dpe.toml -j $(SIGNOFF_THREADS) --out build/signoff; run=$$?; \
	$(MAKE) eco-port-check; ports=$$?; \
	echo "signoff: own checks exit $$own, sign-off run exit $$run, ECO port reading exit $$ports"; \
	test $$own -eq 0 -a $$run -eq 0 -a $$ports -eq 0

# Everything CI runs on a landing. The flow through global placement runs beside the bench (both builds),
# coverage and mutants, with 8 flow threads and 6 simulation jobs on the 15 cores.
ci:
	$(MAKE) early FLOW_THREADS=8 > build/ci-flow.log 2>&1 & flow=$$!; \
	$(MAKE) model-test derate-check formal signoff-ci bench-stages32 grt-close-selftest eco-port-check-selftest SIGNOFF_THREADS=6; status=$$?; \
	wait $$flow; flow_status=$$?; cat build/ci-flow.log; \
	echo "ci: flow and early checks exit $$flow_status, model, proofs and bench exit $$status"; \
	test $$status -eq 0 -a $$flow_status -eq 0

clean:
	rm -rf build/*
