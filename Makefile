KITS := asap7 sg13g2
LANE_COUNTS := 1 2 3

.PHONY: test lock elaborate bench lanes signoff power-sources handoff

test:
	sh scripts/test.sh

lock:
	signoff lock

elaborate:
	for kit in $(KITS); do for lanes in $(LANE_COUNTS); do sh scripts/elaborate.sh $$kit $$lanes || exit 1; done; done

# testbench on the RTL, both levels
bench:
	for kit in $(KITS); do signoff run signoff/frec_$$kit.toml --only lock,design,bench --out build/bench/$$kit || exit 1; done

# testbench at LANES = 1 and 3
lanes:
	sh tests/run_lanes.sh

# every level from the RTL to GDS, then sign-off and the project's own checks
signoff:
	sh scripts/signoff.sh

# crossings of the chip's straps with the top straps, for the power analysis
power-sources:
	FLOW_KIT=$(KIT) CHECK_DB=build/$(KIT)/final/frec.odb SOURCES_FILE=signoff/frec_$(KIT).sources.toml \
	    openroad -no_init -no_splash -exit -threads 4 scripts/power_sources.tcl

# GDS, abstract, models, netlists, parasitics and constraints for the chip, from the final database
handoff: handoff-views

# synthesis, floorplan, power grid, scan and placement stages
include flow.mk

# scan flush and the targets that sign-off does not judge
include scripts/checks.mk
