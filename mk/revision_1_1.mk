# Revision 1.1: counter clear, a functional ECO on the version 1.0 database
# The Makefile no longer includes this file, since revision 1.2 lays out the
# sources with the counter clear in them. It runs at commit ea2b5eb, where
# rtl/ is still version 1.0's and eco/1_1 applies to it.
# The patch in eco/1_1 is applied to a copy of the frozen sources in the
# revision's build folder, which is synthesized and patched into version
# 1.0's finished database. Nothing here writes into $(B).

REVISION := arabis_rng_1_1
R := build/$(REVISION)
R_PATCH := eco/1_1/counter_clear.patch
R_SRC := $(R)/src
R_VERILOG := $(addprefix $(R_SRC)/,$(VERILOG_FILES))
R_CONFIG := signoff/$(REVISION).toml
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(LIB_DIR)/$(macro).lib)

.PHONY: revision-1-1 eco-1-1 views-1-1 handoff-1-1 own-checks-1-1 signoff-1-1 image-1-1 bench-1-1

revision-1-1: $(R)/10_final.odb
eco-1-1: $(R)/10_final.odb

# Files that a stage writes beside its main output
$(B)/10_final.v: $(B)/10_final.odb
$(B)/objects/1_synth_generic.json $(B)/objects/1_synth_flop_names.tsv: $(B)/1_synth.v
$(R)/objects/1_synth_generic.json $(R)/objects/1_synth_flop_names.tsv: $(R)/1_synth.v
$(R_VERILOG): $(R_SRC)/design.json

# Patched sources
# design.json of the copy names the copy's files, so that the sign-off
# configuration of the revision reads the patched RTL, model and bench.
$(R)/stamps/src: $(R_PATCH) $(shell find rtl model tb -type f) design.json FORCE
	$(stamp)
$(R_SRC)/design.json: $(R)/stamps/src
	rm -rf $(R_SRC)
	mkdir -p $(R_SRC)
	cp -r rtl model tb design.json $(R_SRC)/
	patch -s -p1 -d $(R_SRC) --no-backup-if-mismatch < $(R_PATCH)
	$(PYTHON) scripts/relocate_design.py $(R_SRC)/design.json $(R_SRC)

$(R)/stamps/synth: $(R_SRC)/design.json $(R_VERILOG) flow/synth.tcl scripts/flop_names.py $(SETUP) FORCE
	$(stamp)
$(R)/1_synth.v: $(R)/stamps/synth
	@mkdir -p $(R)/logs
	BUILD_DIR=$(R) VERILOG_FILES="$(R_VERILOG)" $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(R)/logs/1_synth.log
	@test -s $@

# Functional patch on the finished version 1.0 database
$(R)/stamps/patch: $(B)/10_final.odb $(B)/10_final.v $(B)/objects/1_synth_generic.json \
    $(B)/objects/1_synth_flop_names.tsv $(R)/1_synth.v $(R)/objects/1_synth_generic.json \
    $(R)/objects/1_synth_flop_names.tsv flow/eco_patch.py flow/eco_functional.tcl $(COMMON) FORCE
	$(stamp)
$(R)/9_patch.odb: $(R)/stamps/patch
	@mkdir -p $(R)/objects $(R)/reports $(R)/logs
	$(PYTHON) flow/eco_patch.py --routed $(B)/10_final.v --synthesized $(R)/1_synth.v \
	  --generic-routed $(B)/objects/1_synth_generic.json --names-routed $(B)/objects/1_synth_flop_names.tsv \
	  --generic-synthesized $(R)/objects/1_synth_generic.json --names-synthesized $(R)/objects/1_synth_flop_names.tsv \
	  --liberty $(SLOW_LIBERTY) --tcl $(R)/objects/eco_patch.tcl --report $(R)/reports/eco_patch.json \
	  2>&1 | tee $(R)/logs/9_patch_netlist.log
	BUILD_DIR=$(R) ECO_START=$(B)/10_final.odb ECO_PATCH=$(R)/objects/eco_patch.tcl ECO_OUT=9_patch \
	  $(OPENROAD) flow/eco_functional.tcl 2>&1 | tee $(R)/logs/9_patch.log
	@test -s $@

# Repair rounds and route
# The rounds are version 1.0's (flow/eco.tcl), with the cells that they
# neither add nor resize held (flow/eco_locked.tcl). The route holds every
# kept wire and routes only the nets that the patch and the rounds changed
# (flow/eco_held_route.tcl).
# The held route runs at its own thread count, pinned so that it repeats.
# At six threads, on the edited database of run eco11-2 with every cell
# kept, its router peaked near 10 GB and routed 803 nets in 64 minutes, which
# lets it run beside version 1.0's sign-off run in make signoff.
HELD_ROUTE_THREADS := 6
HELD_ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads $(HELD_ROUTE_THREADS)
R_ECO_SCRIPTS := flow/extract.tcl flow/eco.tcl flow/eco_locked.tcl flow/$(DESIGN)/eco.tcl \
  flow/eco_held_route.sh flow/eco_held_route.tcl flow/eco_held_def.py
$(R)/stamps/eco: $(R)/9_patch.odb $(R_ECO_SCRIPTS) $(COMMON) $(SDC) FORCE
	$(stamp)
$(R)/9_eco.odb: $(R)/stamps/eco
	BUILD_DIR=$(R) EXTRACT_IN=9_patch EXTRACT_OUT=9_eco_fast $(OPENROAD) flow/extract.tcl 2>&1 | tee $(R)/logs/9_eco_fast_extract.log
	BUILD_DIR=$(R) FLOW_CORNERS=fast ECO_IN=9_patch ECO_OUT=9_eco_fast $(OPENROAD) flow/eco_locked.tcl 2>&1 | tee $(R)/logs/9_eco_fast.log
	BUILD_DIR=$(R) EXTRACT_IN=9_eco_fast EXTRACT_OUT=9_eco_shift $(OPENROAD) flow/extract.tcl 2>&1 | tee $(R)/logs/9_eco_shift_extract.log
	BUILD_DIR=$(R) FLOW_CORNERS=slow ECO_SDC=constraints/shift.sdc ECO_IN=9_eco_fast ECO_OUT=9_eco_shift $(OPENROAD) flow/eco_locked.tcl 2>&1 | tee $(R)/logs/9_eco_shift.log
	BUILD_DIR=$(R) EXTRACT_IN=9_eco_shift EXTRACT_OUT=9_eco_edited $(OPENROAD) flow/extract.tcl 2>&1 | tee $(R)/logs/9_eco_edited_extract.log
	BUILD_DIR=$(R) FLOW_CORNERS=slow ECO_ROUTE=1 ECO_IN=9_eco_shift ECO_OUT=9_eco_edited $(OPENROAD) flow/eco_locked.tcl 2>&1 | tee $(R)/logs/9_eco.log
	BUILD_DIR=$(R) THREADS=$(HELD_ROUTE_THREADS) OPENROAD="$(HELD_ROUTE_OPENROAD)" PYTHON=$(PYTHON) \
	  bash flow/eco_held_route.sh 9_eco_edited 9_eco
	@test -s $@

# Repair rounds again on the routed patch
# The first rounds time the patch's nets before they are routed, without
# their wires. On the routed database of run eco11-1 the sign-off run found
# six pins of one new net over the slew limit (0.331 ns against 0.32 ns at
# SS), so the same rounds run again on extracted parasitics and route what
# they change.
$(R)/stamps/repair: $(R)/9_eco.odb $(R_ECO_SCRIPTS) $(COMMON) $(SDC) FORCE
	$(stamp)
$(R)/9_repair.odb: $(R)/stamps/repair
	BUILD_DIR=$(R) EXTRACT_IN=9_eco EXTRACT_OUT=9_repair_fast $(OPENROAD) flow/extract.tcl 2>&1 | tee $(R)/logs/9_repair_fast_extract.log
	BUILD_DIR=$(R) FLOW_CORNERS=fast ECO_IN=9_eco ECO_OUT=9_repair_fast $(OPENROAD) flow/eco_locked.tcl 2>&1 | tee $(R)/logs/9_repair_fast.log
	BUILD_DIR=$(R) EXTRACT_IN=9_repair_fast EXTRACT_OUT=9_repair_shift $(OPENROAD) flow/extract.tcl 2>&1 | tee $(R)/logs/9_repair_shift_extract.log
	BUILD_DIR=$(R) FLOW_CORNERS=slow ECO_SDC=constraints/shift.sdc ECO_IN=9_repair_fast ECO_OUT=9_repair_shift $(OPENROAD) flow/eco_locked.tcl 2>&1 | tee $(R)/logs/9_repair_shift.log
	BUILD_DIR=$(R) EXTRACT_IN=9_repair_shift EXTRACT_OUT=9_repair_edited $(OPENROAD) flow/extract.tcl 2>&1 | tee $(R)/logs/9_repair_edited_extract.log
	BUILD_DIR=$(R) FLOW_CORNERS=slow ECO_ROUTE=1 ECO_IN=9_repair_shift ECO_OUT=9_repair_edited $(OPENROAD) flow/eco_locked.tcl 2>&1 | tee $(R)/logs/9_repair.log
	BUILD_DIR=$(R) THREADS=$(HELD_ROUTE_THREADS) OPENROAD="$(HELD_ROUTE_OPENROAD)" PYTHON=$(PYTHON) \
	  bash flow/eco_held_route.sh 9_repair_edited 9_repair
	@test -s $@

# Mend: the detailed router of the ECO database repairs the violations that
# the held route's scratch sessions did not see (flow/eco_mend.tcl), with
# version 1.0's final DEF to tell the changed nets from the kept ones, and
# holds the kept nets with the FIXED wire type. The router counts no short
# against a fixed net's wires, so each run's database is checked in a
# session of its own (flow/eco_mend_check.tcl); where that check finds
# markers, the mend runs again with the kept nets that they name left free,
# three runs at most.
$(B)/10_final.def: $(B)/10_final.odb
MEND_FILES := flow/eco_mend.tcl flow/eco_mend_lib.tcl flow/eco_mend_check.tcl flow/eco_wire_type.tcl flow/eco_mend_nets.py
$(R)/stamps/mend: $(R)/9_repair.odb $(B)/10_final.def $(MEND_FILES) $(COMMON) FORCE
	$(stamp)
$(R)/9_mend.odb: $(R)/stamps/mend
	BUILD_DIR=$(R) PYTHON=$(PYTHON) ECO_IN=9_repair ECO_OUT=9_mend_1 ECO_START_DEF=$(B)/10_final.def \
	  $(OPENROAD) flow/eco_mend.tcl 2>&1 | tee $(R)/logs/9_mend_1.log
	for run in 1 2 3; do \
	  BUILD_DIR=$(R) PYTHON=$(PYTHON) ECO_IN=9_mend_$$run ECO_START_DEF=$(B)/10_final.def \
	    $(OPENROAD) flow/eco_mend_check.tcl 2>&1 | tee $(R)/logs/9_mend_$${run}_check.log; \
	  if [ "$$(cat $(R)/objects/9_mend_$${run}_check.txt)" = 0 ]; then \
	    cp $(R)/9_mend_$$run.v $(R)/9_mend.v; cp $(R)/9_mend_$$run.odb $(R)/9_mend.odb; exit 0; \
	  fi; \
	  if [ $$run = 3 ]; then echo "ECO mend: markers left after three runs"; exit 1; fi; \
	  BUILD_DIR=$(R) PYTHON=$(PYTHON) ECO_IN=9_mend_$$run ECO_OUT=9_mend_$$((run + 1)) ECO_START_DEF=$(B)/10_final.def \
	    MEND_FREE=$(R)/objects/9_mend_$${run}_free.txt $(OPENROAD) flow/eco_mend.tcl 2>&1 | tee $(R)/logs/9_mend_$$((run + 1)).log; \
	done

$(R)/stamps/final: $(R)/9_mend.odb flow/finish.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(R)/10_final.odb: $(R)/stamps/final
	BUILD_DIR=$(R) FINISH_IN=9_mend FINISH_OUT=10_final $(OPENROAD) flow/finish.tcl 2>&1 | tee $(R)/logs/10_final.log
	@test -s $@

# Hand-off views of the revision, one session each
views-1-1: $(foreach view,$(VIEWS),$(R)/views/$(view).done)
.PRECIOUS: $(R)/stamps/views_%
$(R)/stamps/views_%: $(R)/10_final.odb flow/views.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(R)/views/%.done: $(R)/stamps/views_%
	@mkdir -p $(@D)
	BUILD_DIR=$(R) VIEW=$* VIEW_STAGE=10_final openroad -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl 2>&1 | tee $(R)/logs/views_$*.log
	@touch $@

# Own checks on the revision's database and sources
# Their work folders are the revision's own, so that they can run beside
# version 1.0's. Starting utilization is read where version 1.0 reads it, at
# global placement, since the revision keeps that placement; the finished
# databases of both read 55.9% on the same script, with repair buffers and
# scan (run eco11-2).
own-checks-1-1: export CHECK_DIR := $(R)/checks
own-checks-1-1: $(R)/10_final.odb
	status=0; \
	CLOCK_RESET=$(R_SRC)/rtl/clock_reset.sv bash scripts/divider_edges.sh || status=1; \
	RTL_DIR=$(R_SRC)/rtl bash scripts/reset_xcheck.sh || status=1; \
	BUILD_DIR=$(R) DATABASE=$(R)/10_final.odb $(OPENROAD) scripts/clock_report.tcl || status=1; \
	BUILD_DIR=$(R) DATABASE=$(R)/10_final.odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	BUILD_DIR=$(R) DATABASE=$(B)/4_place_global.odb $(OPENROAD) scripts/utilization.tcl || status=1; \
	BUILD_DIR=$(R) NETLIST=$(R)/10_final.v SCAN_CHAINS=$(B)/scan_chains.txt bash scripts/scan_shift.sh || status=1; \
	exit $$status

# The sign-off command's function checks on the patched RTL and bench, for
# continuous integration
bench-1-1: $(R_SRC)/design.json
	signoff run $(R_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/ci/function_1_1

# The revision alone, from an existing version 1.0 database
signoff-1-1: $(R)/10_final.odb
	$(MAKE) views-1-1
	status=0; \
	signoff run $(R_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(REVISION) || status=1; \
	$(MAKE) -k own-checks-1-1 || status=1; \
	exit $$status

# Hand-off set of the revision, as mk/handoff.mk writes version 1.0's
R_HANDOFF := $(R)/handoff
R_CLOCK_TABLES := $(R)/clock_tables
R_HANDOFF_FILES := $(R)/10_final.odb=$(DESIGN).odb \
  $(foreach file,$(HANDOFF_VIEWS),$(R)/views/$(file)=$(file)) \
  $(B)/scan_chains.txt=scan_chains.txt \
  $(foreach file,$(CLOCK_TABLE_FILES),$(R_CLOCK_TABLES)/$(file)=clocks/$(file))

handoff-1-1: views-1-1 $(R)/10_final.odb
	rm -rf $(R_HANDOFF) $(R_CLOCK_TABLES)
	mkdir -p $(R_HANDOFF)/clocks $(R_CLOCK_TABLES)
	CLOCK_TABLES=$(abspath $(R_CLOCK_TABLES)) BUILD_DIR=$(R) DATABASE=$(R)/10_final.odb $(OPENROAD) scripts/clock_report.tcl
	@for entry in $(R_HANDOFF_FILES); do \
	  if [ -e $${entry%%=*} ]; then cp $${entry%%=*} $(R_HANDOFF)/$${entry#*=}; fi; \
	done
	@missing=0; \
	for name in $(HANDOFF_NAMES); do \
	  [ -s $(R_HANDOFF)/$$name ] || { echo "handoff: $$name missing or empty"; missing=$$((missing + 1)); }; \
	done; \
	echo "handoff: $(words $(HANDOFF_NAMES)) files listed, $$missing missing or empty"; \
	[ $$missing -eq 0 ]
	@if grep -nE '^\s*source\b' $(R_HANDOFF)/*.sdc; then \
	  echo "handoff: an SDC still sources a file"; exit 1; fi
	{ echo "$(DESIGN) hand-off, revision 1.1"; \
	  echo "run $(RUN)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	  echo "database 10_final of $(R), the ECO of $(B)/10_final"; \
	  echo; \
	  cd $(R_HANDOFF) && sha256sum $(HANDOFF_NAMES); \
	} > $(R_HANDOFF)/MANIFEST
	@echo "handoff: $(R_HANDOFF)/MANIFEST written for run $(RUN)"

# Layout picture of the revision, with the cells that the ECO added in white
image-1-1: $(R)/10_final.odb
	$(PYTHON) scripts/added_cells.py $(B)/10_final.v $(R)/10_final.v > $(R)/reports/added_cells.txt
	IMAGE_DB=$< IMAGE_BOXES=$(R)/10_final.boxes IMAGE_MARK=$(R)/reports/added_cells.txt $(OPENROAD) flow/layout_image.tcl > $(R)/logs/10_final.image.log 2>&1
	$(PYTHON_EXE) flow/layout_image.py $(R)/10_final.boxes $(R)/10_final.png 1000
