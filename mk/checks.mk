# Verification, own checks and continuous integration

SIGNOFF_CONFIG := signoff/arabis_rng.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: ci bench mutants early checks own-checks clock-report slvt utilization \
        divider-edges reset-xcheck reset-paths scan-shift check-faults signoff unit-tests clock-slew

# The sign-off command's function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/ci/function

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/mutants

# Constraints and taps on the placed database
early: $(B)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out build/ci/early

# Own checks of what the sign-off command does not measure
divider-edges:
	bash scripts/divider_edges.sh

reset-xcheck:
	bash scripts/reset_xcheck.sh

reset-paths:
	bash scripts/reset_paths.sh

clock-report: $(B)/10_final.odb
	DATABASE=$< $(OPENROAD) scripts/clock_report.tcl

# Clock pin slew at TT, a reading for the run records at any stage
CLOCK_SLEW_STAGE ?= 10_final
clock-slew: $(B)/$(CLOCK_SLEW_STAGE).odb
	DATABASE=$< $(OPENROAD) scripts/clock_slew.tcl

slvt: $(B)/10_final.odb
	DATABASE=$< $(OPENROAD) scripts/slvt_share.tcl

# Starting utilization, read at global placement, before any repair buffer
utilization: $(B)/4_place_global.odb
	DATABASE=$< $(OPENROAD) scripts/utilization.tcl

scan-shift: $(B)/10_final.odb
	bash scripts/scan_shift.sh

check-faults:
	bash tests/faults/run_faults.sh

# Unit testbenches, each in Icarus or Verilator
unit-tests:
	bash scripts/unit_tests.sh

own-checks: divider-edges reset-xcheck reset-paths clock-report slvt utilization scan-shift

# Continuous integration: function checks, the flow through global
# placement, the early sign-off run and the floorplan targets
ci:
	bash scripts/ci.sh

# The whole sign-off run on a clean build
# The views, the sign-off command and the project's own checks, each run
# even when an earlier one fails, and the target fails when any fails.
signoff: $(B)/10_final.odb
	status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/arabis_rng || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
