# Hand-off views of the block

# VIEWS_STAGE can name an earlier database for trials, but only the finished block is handed off
VIEWS_STAGE ?= 6_final
VIEWS_DIR = $(CURDIR)/build/views
VIEWS_ODB = $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_GDS = $(if $(filter 6_final,$(VIEWS_STAGE)),$(FLOW_RESULTS)/6_final.gds)
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
# Stages before the tree have ideal clocks
VIEWS_TREE = $(if $(filter 1_% 2_% 3_%,$(VIEWS_STAGE)),0,1)

VIEWS_ENV = $(FLOW_ENV) DPE_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_TREE=$(VIEWS_TREE)
# Each session logs to logs/NAME.log and its peak memory to logs/NAME.time
VIEWS_SESSION = /usr/bin/time -v -o $(VIEWS_DIR)/logs/$(1).time \
	openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
VIEWS_MEMORY = echo "views: $(1) peak $$(awk '/Maximum resident/ { printf "%.2f GB", $$NF / 1048576 }' $(VIEWS_DIR)/logs/$(1).time)"

.PHONY: views views-layout views-sdc views-check views-check-selftest

# Each corner and mode gets a session of its own, so that no model takes another corner's delays. Two run at
# a time.
views: $(VIEWS_ODB) $(VIEWS_GDS)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/spef $(VIEWS_DIR)/sdc $(VIEWS_DIR)/logs
	$(MAKE) --no-print-directory views-layout views-sdc
	$(MAKE) --no-print-directory -j 2 $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-timing-$(mode)-$(corner)))
	ls -l $(VIEWS_DIR) $(VIEWS_DIR)/lib $(VIEWS_DIR)/spef $(VIEWS_DIR)/sdc

# The kit has one set of extraction rules, so the corners' parasitics are one extraction under three names
views-layout:
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/dpe.gds,@echo "views: no GDS at $(VIEWS_STAGE)")
	$(VIEWS_ENV) DPE_CORNER=SS $(call VIEWS_SESSION,layout,flow/views_layout.tcl)
	$(call VIEWS_MEMORY,layout)
	grep '^views:' $(VIEWS_DIR)/logs/layout.log
	for corner in $(VIEWS_CORNERS); do ln -f $(VIEWS_DIR)/spef/dpe.spef $(VIEWS_DIR)/spef/dpe_$$corner.spef; done

# The constraints as signed off, and a copy for the models without the clocks' driving cell, which
# write_timing_model would count into every arc
views-sdc:
	for mode in $(VIEWS_MODES); do \
	  cp constraints/dpe_$$mode.sdc $(VIEWS_DIR)/sdc/dpe_$$mode.sdc; \
	  grep -q '^set_driving_cell .*\[all_inputs\]$$' constraints/dpe_$$mode.sdc \
	    || { echo "views: dpe_$$mode.sdc has no driving cell on all inputs"; exit 1; }; \
	  sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' constraints/dpe_$$mode.sdc \
	    > $(VIEWS_DIR)/sdc/dpe_$${mode}_model.sdc; \
	done

views-timing-%:
	$(VIEWS_ENV) DPE_MODE=$(word 1,$(subst -, ,$*)) DPE_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(call VIEWS_SESSION,timing_$*,flow/views_timing.tcl)
	$(call VIEWS_MEMORY,timing_$*)
	grep -E '^(views:|worst slack)' $(VIEWS_DIR)/logs/timing_$*.log

# The abstract's pins against the pin plan, and each corner's model of each mode against the block's own port
# timing at that corner and mode. The fast model is checked too: with several corners loaded in one session, a fast model takes
# the slow clock-to-output and hides hold misses at the top.
VIEWS_CHECK = $(CURDIR)/build/views-check

views-check:
	python3 scripts/check_lef_pins.py --lef $(VIEWS_DIR)/dpe.lef
	status=0; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/check_timing_model.py --lib $(VIEWS_DIR)/lib/dpe_$${mode}_$$corner.lib --corner $$corner --mode $$mode \
	      --stage $(VIEWS_STAGE) --results $(FLOW_RESULTS) --views $(VIEWS_DIR) --out $(VIEWS_CHECK) || status=1; \
	  done; \
	done; \
	exit $$status

# Both checks must fail on the faults that they plant. The model's selftest reuses the port timing of views-check.
views-check-selftest:
	python3 scripts/check_lef_pins.py --selftest $(VIEWS_CHECK)/plan
	python3 scripts/check_lef_pins.py --lef $(VIEWS_DIR)/dpe.lef --selftest $(VIEWS_CHECK)/lef
	python3 scripts/check_timing_model.py --lib $(VIEWS_DIR)/lib/dpe_func_SS.lib \
	  --timing $(VIEWS_CHECK)/port_timing_func_SS.txt --selftest --out $(VIEWS_CHECK)/model
