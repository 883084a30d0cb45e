# Physical design flow, synthesis to GDS

FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?=
FLOW_RTL_LIST = $(or $(FLOW_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/dpe/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/dpe/base
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Keep SLVT out of synthesis, where ABC took it for 44% of the cells; repair may still use it
FLOW_SYNTH_SLVT ?= 0
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) $(if $(filter 1,$(FLOW_SYNTH_SLVT)),,*_ASAP7_75t_SL)

# ORFS runs with the project's config; DONT_USE_CELLS goes on the command line because the platform overwrites it
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) DPE_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(if $(FLOW_RTL),DPE_RTL_FILES='$(FLOW_RTL)')
# The stage hashes leave out the checkout's and the build folder's paths, so that a checkout laid elsewhere, or a
# build folder moved, is reused
FLOW_STAGE = python3 scripts/flow_stage.py --root $(CURDIR) --times $(FLOW_BUILD)/times.txt \
	--value "$(subst $(CURDIR),.,$(subst $(FLOW_BUILD),BUILD,$(FLOW_ORFS))) $(FLOW_SYNTH_DONT_USE)" --input flow/config.mk
FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: flow-eco flow-eco-repair flow-synth flow-floorplan flow-macros flow-tapcell flow-pdn flow-place flow-report flow-checks flow-checks-fail ci-flow

flow-synth:
	mkdir -p $(FLOW_BUILD)
	$(FLOW_STAGE) --name synth --output $(FLOW_RESULTS)/1_synth.odb \
		$(addprefix --input ,$(FLOW_RTL_LIST)) --input constraints/dpe_func.sdc --input constraints/dpe_flow.sdc \
		--input flow/synth_canonicalize.tcl --input flow/icg_map.v \
		-- $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

flow-floorplan: flow-synth
	$(FLOW_STAGE) --name floorplan --output $(FLOW_RESULTS)/2_1_floorplan.odb \
		--after $(FLOW_RESULTS)/1_synth.odb.inputs \
		--input flow/pins.tcl --input flow/scan_replace.tcl --input flow/scan_common.tcl \
		-- $(FLOW_ORFS) do-2_1_floorplan

flow-macros: flow-floorplan
	$(FLOW_STAGE) --name macros --output $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
		--after $(FLOW_RESULTS)/2_1_floorplan.odb.inputs --input flow/macros.tcl \
		-- $(FLOW_ORFS) do-2_2_floorplan_macro

flow-tapcell: flow-macros
	$(FLOW_STAGE) --name tapcell --output $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb \
		--after $(FLOW_RESULTS)/2_2_floorplan_macro.odb.inputs \
		-- $(FLOW_ORFS) do-2_3_floorplan_tapcell

flow-pdn: flow-tapcell
	$(FLOW_STAGE) --name pdn --output $(FLOW_RESULTS)/2_floorplan.odb \
		--after $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb.inputs --input flow/pdn.tcl --input flow/bumps.tcl \
		-- $(FLOW_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

flow-place: flow-pdn
	$(FLOW_STAGE) --name place --output $(FLOW_RESULTS)/3_3_place_gp.odb \
		--after $(FLOW_RESULTS)/2_floorplan.odb.inputs \
		--input flow/post_global_place.tcl --input flow/scan_stitch.tcl --input flow/scan_common.tcl \
		-- $(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Timing of both modes at SS, utilization and a picture of the placed layout
FLOW_ENV = env FLOW_HOME=$(FLOW_HOME) DPE_ROOT=$(CURDIR) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
	FLOW_THREADS=$(FLOW_THREADS)

flow-report: flow-place
	$(FLOW_STAGE) --name report --output $(FLOW_REPORTS)/place_summary.txt \
		--after $(FLOW_RESULTS)/3_3_place_gp.odb.inputs --input constraints/dpe_shift.sdc \
		--input flow/report_place.tcl --input flow/load_ss.tcl --input flow/save_image.py \
		--input scripts/flow_report.sh -- $(FLOW_ENV) sh scripts/flow_report.sh

# Constraints, memories and supplies of the placed database, then the floorplan and scan rules
flow-checks: flow-report
	$(FLOW_ENV) DPE_MODE=func $(FLOW_OPENROAD) flow/ci_checks.tcl
	$(FLOW_ENV) DPE_MODE=shift $(FLOW_OPENROAD) flow/ci_checks.tcl
	$(FLOW_ENV) $(FLOW_OPENROAD) flow/ci_grid.tcl
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
		--odb $(FLOW_RESULTS)/3_3_place_gp.odb --config flow/config.mk --flow flow.mk

# The floorplan check must fail on each fault planted in the bad inputs kept with the tests
flow-checks-fail: flow-report
	sh scripts/flow_check_selftest.sh $(FLOW_RESULTS)/3_3_place_gp.odb

ci-flow: flow-checks flow-checks-fail

# Placement repair and detailed placement, for timing at the placement stage
flow-resize: flow-place
	$(FLOW_STAGE) --name resize --output $(FLOW_RESULTS)/3_place.odb \
		--after $(FLOW_RESULTS)/3_3_place_gp.odb.inputs \
		-- $(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Setup repair from the global placement, legalization, then timing of both modes at SS
flow-place-timing: flow-resize
	$(FLOW_STAGE) --name place_timing --output $(FLOW_RESULTS)/3_7_place_timing.odb \
		--after $(FLOW_RESULTS)/3_place.odb.inputs --input flow/place_timing.tcl --input flow/port_buffers.tcl --input flow/port_names.tcl \
		--input constraints/dpe_flow.sdc \
		-- $(FLOW_ENV) $(FLOW_OPENROAD) flow/place_timing.tcl
	for mode in func shift; do \
	  $(FLOW_ENV) DPE_MODE=$$mode DPE_STAGE=3_7_place_timing $(FLOW_OPENROAD) flow/report_place.tcl \
	    > $(FLOW_REPORTS)/place_timing_$$mode.txt 2>&1 || exit 1; \
	  grep -E '^(mode |  (clk|ring_clk) WNS|  cells|  utilization)' $(FLOW_REPORTS)/place_timing_$$mode.txt; \
	done

# Timing of both modes at SS after placement repair
flow-resize-report: flow-resize
	for mode in func shift; do \
	  $(FLOW_ENV) DPE_MODE=$$mode DPE_STAGE=3_place $(FLOW_OPENROAD) flow/report_place.tcl \
	    > $(FLOW_REPORTS)/resize_$$mode.txt 2>&1 || exit 1; \
	  grep -E '^(mode |  (clk|ring_clk) WNS|  cells|  utilization)' $(FLOW_REPORTS)/resize_$$mode.txt; \
	done

# Clock tree, routing and finishing. These stages also read flow/late.mk.
FLOW_LATE = --input flow/late.mk

# The tree starts from the setup-repaired placement. The stock step reads 3_place.odb, so the repaired
# database is copied over it, and the resize reports of 3_place.odb then show the repaired placement.
flow-cts: flow-place-timing
	cp $(FLOW_RESULTS)/3_7_place_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(FLOW_STAGE) --name cts --output $(FLOW_RESULTS)/4_cts.odb \
		--after $(FLOW_RESULTS)/3_7_place_timing.odb.inputs $(FLOW_LATE) \
		--input flow/pre_cts.tcl --input flow/post_cts.tcl --input flow/ring_clock.tcl --input flow/port_buffers.tcl --input flow/port_names.tcl \
		--input flow/clock_balance.tcl --input flow/memory_clock.tcl --input flow/clock_slew.tcl --input flow/port_budgets.tcl \
		--input constraints/dpe_flow.sdc \
		-- $(FLOW_ORFS) do-4_1_cts do-4_cts

# Global route: resistance-aware, with M5 to M7 at full capacity (flow/pre_grt.tcl, runs/grt-gap.rst). The
# settings stay out of late.mk so that they do not rerun the tree.
FLOW_GRT_SETTINGS = ENABLE_RESISTANCE_AWARE=1 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pre_grt.tcl

flow-grt: flow-cts
	$(FLOW_STAGE) --name grt --output $(FLOW_RESULTS)/5_1_grt.odb --value "$(subst $(CURDIR),.,$(FLOW_GRT_SETTINGS))" \
		--after $(FLOW_RESULTS)/4_cts.odb.inputs $(FLOW_LATE) --input flow/pre_grt.tcl --input flow/post_grt.tcl --input flow/grt_close.tcl --input flow/clock_protect.tcl --input flow/clock_trim.tcl \
		--input flow/port_buffers.tcl --input flow/port_names.tcl --input flow/port_budgets.tcl \
		-- $(FLOW_ORFS) $(FLOW_GRT_SETTINGS) do-5_1_grt

# The detailed router's memory on this block grew in steps to 47.8 GB in run F's first pass (10 threads) and to
# 48.9 GB in run N's, where the kernel stopped it on a 48 GB machine. Its workers of 7 GCells are widened to 14
# in the passes that rip up every net (flow/route_steps.tcl, runs/route-memory.rst). ASAP7 has no antenna
# rules, so the stock antenna loop after routing is skipped.
FLOW_ROUTE_THREADS ?= 10
FLOW_ROUTE_SETTINGS = DETAILED_ROUTE_ARGS='-single_step_dr -verbose 1' SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_steps.tcl

flow-route: flow-grt
	$(FLOW_STAGE) --name route --output $(FLOW_RESULTS)/5_3_fillcell.odb \
		--value "route_threads=$(FLOW_ROUTE_THREADS) $(subst $(CURDIR),.,$(FLOW_ROUTE_SETTINGS))" \
		--after $(FLOW_RESULTS)/5_1_grt.odb.inputs $(FLOW_LATE) --input flow/route_steps.tcl \
		-- $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) $(FLOW_ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database: port buffers, slew and hold repair with extracted parasitics at both
# corners and an incremental global route of the touched nets, then their detailed route in a session of its own
flow-eco-repair: flow-route
	$(FLOW_STAGE) --name eco_repair --output $(FLOW_RESULTS)/5_4_eco_grt.odb \
		--after $(FLOW_RESULTS)/5_3_fillcell.odb.inputs --input flow/eco.tcl --input flow/eco_common.tcl --input flow/port_budgets.tcl --input flow/clock_protect.tcl \
		--input flow/port_buffers.tcl --input flow/port_names.tcl --input flow/memory_clock.tcl --input flow/clock_slew.tcl --input constraints/dpe_flow.sdc \
		-- $(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/asap7/dpe/base/5_4_eco.log flow/eco.tcl

# The ECO stage has three forms. FLOW_ECO=swap (the default) trims the clk tree's skew, and repairs setup and the
# slew that a stronger driver cures, by threshold-voltage swaps alone, which change no footprint and so need no new wire (flow/eco_swap.tcl).
# FLOW_ECO=1 runs the repair with new cells (flow/eco.tcl) and their detailed route, which runs the route
# stage's schedule, ripping up only the nets without wires; on this block its first pass loads the whole routed
# wiring into the router's workers and did not fit the machine with workers of 14 or 7 GCells
# (runs/eco-p.rst). FLOW_ECO=0 passes the routed database on unchanged, for a run that leaves the ECO out and
# says so in its record.
FLOW_ECO ?= swap
# The swap stage's own report lines (Tcl puts) reach standard output only, not the -log file; they are kept here
# for the flow test that reads them (make eco-port-check)
FLOW_ECO_OUT = $(FLOW_BUILD)/logs/asap7/dpe/base/5_4_eco_swap.out

ifeq ($(FLOW_ECO),1)
flow-eco: flow-eco-repair
	$(FLOW_STAGE) --name eco_route --output $(FLOW_RESULTS)/5_route.odb --value route_threads=$(FLOW_ROUTE_THREADS) \
		--after $(FLOW_RESULTS)/5_4_eco_grt.odb.inputs --input flow/eco_route.tcl --input flow/eco_common.tcl --input flow/port_budgets.tcl \
		--input flow/route_steps.tcl \
		-- $(FLOW_ENV) openroad -no_init -no_splash -exit -threads $(FLOW_ROUTE_THREADS) -log $(FLOW_BUILD)/logs/asap7/dpe/base/5_5_eco_route.log flow/eco_route.tcl
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
else ifeq ($(FLOW_ECO),swap)
flow-eco: flow-route
	$(FLOW_STAGE) --name eco_swap --output $(FLOW_RESULTS)/5_route.odb \
		--after $(FLOW_RESULTS)/5_3_fillcell.odb.inputs --input flow/eco_swap.tcl --input flow/eco_common.tcl --input flow/port_budgets.tcl \
		--input flow/clock_protect.tcl --input flow/clock_vt_trim.tcl --input flow/eco_footprint.tcl --input flow/eco_swap_apply.tcl \
		--input constraints/dpe_flow.sdc \
		-- sh -c '$(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/asap7/dpe/base/5_4_eco_swap.log flow/eco_swap.tcl \
		> $(FLOW_ECO_OUT) 2>&1; status=$$?; cat $(FLOW_ECO_OUT); test $$status -eq 0 \
		&& $(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/asap7/dpe/base/5_5_eco_swap_apply.log flow/eco_swap_apply.tcl'
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
else ifeq ($(FLOW_ECO),0)
flow-eco: flow-route
	$(FLOW_STAGE) --name eco_skipped --output $(FLOW_RESULTS)/5_route.odb --value eco=0 \
		--after $(FLOW_RESULTS)/5_3_fillcell.odb.inputs \
		-- cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
else
$(error FLOW_ECO is swap, 1 or 0, not $(FLOW_ECO))
endif

flow-final: flow-eco
	$(FLOW_STAGE) --name final --output $(FLOW_RESULTS)/6_final.gds \
		--after $(FLOW_RESULTS)/5_route.odb.inputs $(FLOW_LATE) --input flow/pre_final_report.tcl --input flow/port_names.tcl \
		-- $(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Clock skew and insertion delay at every corner and mode, after the tree and on the finished block; the
# budgets are judged on the finished block only (FLOW_CLOCK_JUDGED), since the tree is trimmed after its step
FLOW_CLOCK_STAGES ?= 4_cts 6_final
FLOW_CLOCK_JUDGED ?= 6_final

flow-clock-report:
	status=0; \
	for stage in $(FLOW_CLOCK_STAGES); do \
	  for corner in SS TT FF; do \
	    for mode in func shift; do \
	      judged=0; case " $(FLOW_CLOCK_JUDGED) " in *" $$stage "*) judged=1;; esac; \
	      $(FLOW_ENV) DPE_STAGE=$$stage DPE_CORNER=$$corner DPE_MODE=$$mode DPE_CLOCK_JUDGED=$$judged $(FLOW_OPENROAD) flow/clock_report.tcl \
	        > $(FLOW_REPORTS)/clock_$${stage}_$${mode}_$${corner}.txt 2>&1 || status=1; \
	      grep '^clock_report:' $(FLOW_REPORTS)/clock_$${stage}_$${mode}_$${corner}.txt || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status
