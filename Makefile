# Arabis-RNG implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= arabis_rng
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
VERILOG_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export DESIGN BUILD_DIR THREADS VERILOG_FILES

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys
B := $(BUILD_DIR)

SETUP := flow/$(DESIGN)/setup.tcl
COMMON := flow/lib.tcl $(SETUP)
SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: all synth floorplan pdn place scan cts groute route finish eco final views check-floorplan image clean FORCE
all: final

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place: $(B)/4_place.odb
scan: $(B)/5_scan.odb
cts: $(B)/6_cts.odb
groute: $(B)/7_groute.odb
route: $(B)/7_route.odb
finish: $(B)/8_finish.odb
eco: $(B)/9_eco.odb
final: $(B)/10_final.odb

# Stage stamps
# A stamp holds a hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns only when the content of an input changes.
# Each make writes its own temporary file, since make signoff runs two makes
# that both check version 1.0's stamps.
define stamp
	@mkdir -p $(@D) $(B)/logs
	@new=$$(mktemp $@.XXXXXX); \
	{ echo "$(DESIGN) $(VERILOG_FILES)"; cat $(filter-out FORCE,$^); } | sha1sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

# Runs one OpenROAD stage script with its log.
define openroad_stage
	$(OPENROAD) $(1) 2>&1 | tee $(B)/logs/$(notdir $(basename $@)).log
	@test -s $@
endef

$(B)/stamps/synth: $(VERILOG_FILES) flow/synth.tcl scripts/flop_names.py $(SETUP) FORCE
	$(stamp)
$(B)/1_synth.v: $(B)/stamps/synth
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(B)/logs/1_synth.log
	@test -s $@

$(B)/stamps/floorplan: $(B)/1_synth.v flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/2_floorplan.odb: $(B)/stamps/floorplan
	$(call openroad_stage,flow/floorplan.tcl)

$(B)/stamps/pdn: $(B)/2_floorplan.odb flow/pdn.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/3_pdn.odb: $(B)/stamps/pdn
	$(call openroad_stage,flow/pdn.tcl)

$(B)/stamps/place: $(B)/3_pdn.odb flow/place.tcl flow/$(DESIGN)/pins.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/4_place.odb: $(B)/stamps/place
	$(call openroad_stage,flow/place.tcl)

$(B)/stamps/scan: $(B)/4_place.odb flow/scan.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/5_scan.odb: $(B)/stamps/scan
	$(call openroad_stage,flow/scan.tcl)

$(B)/stamps/cts: $(B)/5_scan.odb flow/cts.tcl flow/hold.tcl flow/$(DESIGN)/clock.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/6_cts.odb: $(B)/stamps/cts
	FLOW_CORNERS=slow $(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/logs/6_cts_setup.log
	FLOW_CORNERS=slow REPAIR=hold HOLD_IN=6_cts_setup HOLD_OUT=6_cts_slow $(OPENROAD) flow/hold.tcl 2>&1 | tee $(B)/logs/6_cts_slow.log
	FLOW_CORNERS=fast REPAIR=hold HOLD_IN=6_cts_slow HOLD_OUT=6_cts_fast $(OPENROAD) flow/hold.tcl 2>&1 | tee $(B)/logs/6_cts_fast.log
	FLOW_CORNERS=slow REPAIR=hold HOLD_SDC=constraints/shift.sdc HOLD_IN=6_cts_fast HOLD_OUT=6_cts_shift_slow $(OPENROAD) flow/hold.tcl 2>&1 | tee $(B)/logs/6_cts_shift_slow.log
	FLOW_CORNERS=fast REPAIR=hold HOLD_SDC=constraints/shift.sdc HOLD_IN=6_cts_shift_slow HOLD_OUT=6_cts_shift_fast $(OPENROAD) flow/hold.tcl 2>&1 | tee $(B)/logs/6_cts_shift_fast.log
	FLOW_CORNERS=slow REPAIR=setup HOLD_IN=6_cts_shift_fast HOLD_OUT=6_cts $(call openroad_stage,flow/hold.tcl)

# Repair on global routes at each corner and mode, then detailed routing
$(B)/stamps/groute: $(B)/6_cts.odb flow/hold.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/7_groute.odb: $(B)/stamps/groute
	FLOW_CORNERS=slow GLOBAL_ROUTE=1 REPAIR="design setup hold" HOLD_IN=6_cts HOLD_OUT=7_groute_slow $(OPENROAD) flow/hold.tcl 2>&1 | tee $(B)/logs/7_groute_slow.log
	FLOW_CORNERS=fast GLOBAL_ROUTE=1 REPAIR=hold HOLD_IN=7_groute_slow HOLD_OUT=7_groute_fast $(OPENROAD) flow/hold.tcl 2>&1 | tee $(B)/logs/7_groute_fast.log
	FLOW_CORNERS=slow GLOBAL_ROUTE=1 REPAIR=hold HOLD_SDC=constraints/shift.sdc HOLD_IN=7_groute_fast HOLD_OUT=7_groute_shift_slow $(OPENROAD) flow/hold.tcl 2>&1 | tee $(B)/logs/7_groute_shift_slow.log
	FLOW_CORNERS=fast GLOBAL_ROUTE=1 REPAIR=hold HOLD_SDC=constraints/shift.sdc HOLD_IN=7_groute_shift_slow HOLD_OUT=7_groute $(call openroad_stage,flow/hold.tcl)

$(B)/stamps/route: $(B)/7_groute.odb flow/route.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/7_route.odb: $(B)/stamps/route
	FLOW_CORNERS=slow $(call openroad_stage,flow/route.tcl)

$(B)/stamps/finish: $(B)/7_route.odb flow/finish.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/8_finish.odb: $(B)/stamps/finish
	FINISH_IN=7_route FINISH_OUT=8_finish $(call openroad_stage,flow/finish.tcl)

# ECO rounds, each on parasitics that flow/extract.tcl takes from its input
$(B)/stamps/eco: $(B)/7_route.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/$(DESIGN)/eco.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/9_eco.odb: $(B)/stamps/eco
	EXTRACT_IN=7_route EXTRACT_OUT=9_eco_fast $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/logs/9_eco_fast_extract.log
	FLOW_CORNERS=fast ECO_IN=7_route ECO_OUT=9_eco_fast $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/9_eco_fast.log
	EXTRACT_IN=9_eco_fast EXTRACT_OUT=9_eco_shift $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/logs/9_eco_shift_extract.log
	FLOW_CORNERS=slow ECO_SDC=constraints/shift.sdc ECO_IN=9_eco_fast ECO_OUT=9_eco_shift $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/9_eco_shift.log
	EXTRACT_IN=9_eco_shift EXTRACT_OUT=9_eco_edited $(OPENROAD) flow/extract.tcl 2>&1 | tee $(B)/logs/9_eco_edited_extract.log
	FLOW_CORNERS=slow ECO_ROUTE=1 ECO_IN=9_eco_shift ECO_OUT=9_eco_edited $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/9_eco.log
	@# A route run that exits with code 3 has taken the wires off the nets of
	@# pins without an access point (DRT-1231), and a new session routes again.
	for run in 1 2 3; do \
	  rc=0; \
	  ECO_ROUTE_IN=9_eco_edited ECO_OUT=9_eco ECO_ROUTE_RUN=$$run $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(B)/logs/9_eco_route_$$run.log || rc=$$?; \
	  if [ $$rc -eq 0 ]; then break; fi; \
	  if [ $$rc -ne 3 ]; then exit $$rc; fi; \
	done
	@test -s $@

# The finished netlist is written beside the database
$(B)/10_final.v: $(B)/10_final.odb

$(B)/stamps/final: $(B)/9_eco.odb flow/finish.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/10_final.odb: $(B)/stamps/final
	FINISH_IN=9_eco FINISH_OUT=10_final $(call openroad_stage,flow/finish.tcl)

# Floorplan and scan targets, and a picture, of a placed database
CHECK_STAGE ?= 4_place
check-floorplan: $(B)/$(CHECK_STAGE).odb
	CHECK_DB=$< $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(B)/logs/floorplan_check.log

IMAGE_STAGE ?= 4_place
image: $(B)/$(IMAGE_STAGE).png
$(B)/%.png: $(B)/%.odb flow/layout_image.tcl flow/layout_image.py
	IMAGE_DB=$< IMAGE_BOXES=$(B)/$*.boxes $(OPENROAD) flow/layout_image.tcl > $(B)/logs/$*.image.log 2>&1
	$(PYTHON_EXE) flow/layout_image.py $(B)/$*.boxes $@ 1000

# Timing of a finished database, one mode and one corner a session
# The finish stage's summary loads both corners at once and mixes the
# divided clocks' latencies across them, so it is not the figure to quote.
# TIMING_STAGE and BUILD_DIR name any finished database with its SPEF. The
# runs have no prerequisite on the database, so they never rebuild a stage.
TIMING_STAGE ?= 10_final
TIMING_DIR := $(B)/reports/timing_report
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,timing-report-$(mode)-$(corner)))
.PHONY: timing-report $(TIMING_RUNS)
timing-report: $(TIMING_RUNS)
	{ printf '%-10s %-6s %-6s %9s %9s\n' stage mode corner "setup ps" "hold ps"; \
	  cat $(foreach run,$(TIMING_RUNS),$(TIMING_DIR)/$(TIMING_STAGE)_$(subst -,_,$(run:timing-report-%=%)).slack.txt); \
	} | tee $(TIMING_DIR)/$(TIMING_STAGE).slack.rpt
$(TIMING_RUNS): timing-report-%:
	@mkdir -p $(TIMING_DIR)
	rm -f $(TIMING_DIR)/$(TIMING_STAGE)_$(subst -,_,$*).slack.txt
	TIMING_MODE=$(word 1,$(subst -, ,$*)) FLOW_CORNERS=$(word 2,$(subst -, ,$*)) TIMING_STAGE=$(TIMING_STAGE) \
	  TIMING_DIR=$(TIMING_DIR) $(OPENROAD) flow/timing_report.tcl 2>&1 | tee $(TIMING_DIR)/$(TIMING_STAGE)_$(subst -,_,$*).log
	@test -s $(TIMING_DIR)/$(TIMING_STAGE)_$(subst -,_,$*).slack.txt

FORCE:

clean:
	rm -rf $(B)

include mk/checks.mk

# Hand-off views, one OpenROAD session each
# VIEW_STAGE=8_finish writes them from the routed database before the ECO.
VIEWS := abstract func shift slow fast
VIEW_STAGE ?= 10_final
views: $(foreach view,$(VIEWS),$(B)/views/$(view).done)
# Pattern stamps would go as intermediate files, and every views run with them.
.PRECIOUS: $(B)/stamps/views_%
$(B)/stamps/views_%: $(B)/$(VIEW_STAGE).odb flow/views.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(B)/views/%.done: $(B)/stamps/views_%
	@mkdir -p $(@D)
	VIEW=$* VIEW_STAGE=$(VIEW_STAGE) openroad -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl 2>&1 | tee $(B)/logs/views_$*.log
	@touch $@
include mk/handoff.mk
