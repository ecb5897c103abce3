KIT ?= asap7
THREADS ?= 4

BUILD := build/$(KIT)
PLATFORM_asap7 := asap7
PLATFORM_sg13g2 := ihp-sg13g2
PLATFORM := $(PLATFORM_$(KIT))
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/frec/base

# The ASAP7 platform sets its own DONT_USE_CELLS, so the list only holds from make's command line.
# DFFHQx4 has no scan twin, and the scan stage swaps DFFHQN for SDFH.
ORFS_ARGS_asap7 := "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
ORFS_ARGS_sg13g2 :=
ORFS_ARGS := $(ORFS_ARGS_$(KIT))

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_ENV := FLOW_KIT=$(KIT) FLOW_BUILD=$(BUILD) TMPDIR=/tmp

RTL := $(sort $(wildcard rtl/$(KIT)/*.sv rtl/*.sv))
SETTINGS := flow/open.tcl flow/$(KIT)/kit.tcl
SDC := constraints/$(KIT)/func.sdc
SHIFT_SDC := constraints/$(KIT)/shift.sdc

.PHONY: synth floorplan grid scan global place ci-flow floorplan-check floorplan-check-cases tie-check-case picture layout-picture FORCE

synth: $(BUILD)/synth/frec.v
floorplan: $(BUILD)/floorplan.odb
grid: $(BUILD)/grid.odb
scan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb

# stage keys
# A key is the hash of a stage's inputs and of the key before it. It is rewritten only when that
# hash changes, so a stage is redone for changed content and never for a newer date alone.
define write_key
	@mkdir -p $(@D)
	@(sha256sum $(1); echo '$(2)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The key names the netlist edits below, without the checkout's path.
SYNTH_EDITS = -e 's/^(\s*(input|output|inout|wire|reg))\s+signed\b/\1/' -e 's|$(CURDIR)/||g'
SYNTH_EDITS_KEY := edits: signed keyword, checkout path

$(BUILD)/keys/synth: FORCE
	$(call write_key,$(RTL) flow/$(KIT)/config.mk $(SDC),$(ORFS_ARGS) $(SYNTH_EDITS_KEY))
$(BUILD)/keys/floorplan: $(BUILD)/keys/synth FORCE
	$(call write_key,$< $(SETTINGS) flow/modules.tcl flow/floorplan.tcl)
$(BUILD)/keys/grid: $(BUILD)/keys/floorplan FORCE
	$(call write_key,$< $(SETTINGS) flow/grid.tcl)
$(BUILD)/keys/scan: $(BUILD)/keys/grid FORCE
	$(call write_key,$< $(SETTINGS) flow/scan.tcl)
$(BUILD)/keys/global: $(BUILD)/keys/scan FORCE
	$(call write_key,$< $(SETTINGS) $(SDC) flow/global.tcl)
$(BUILD)/keys/place: $(BUILD)/keys/global FORCE
	$(call write_key,$< $(SETTINGS) $(SDC) flow/place.tcl)

# synthesis
# ORFS stops at its Yosys netlist, because OpenSTA's Verilog reader rejects the signed module
# ports of the hierarchical netlist. The keyword means nothing in a gate netlist, so it is
# stripped from the declarations. Yosys names the result wires of RTL functions, and its source
# attributes, after the checkout's absolute path, and OpenROAD orders nets by name, so a clone in
# another folder placed the same logic differently. The path is cut from the netlist.
$(BUILD)/synth/frec.v: $(BUILD)/keys/synth
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/objects $(ORFS_WORK)/reports
	mkdir -p $(ORFS_WORK) $(@D) $(BUILD)/logs
	cd $(ORFS_WORK) && TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(KIT)/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	    NUM_CORES=$(THREADS) $(ORFS_ARGS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v \
	    > $(CURDIR)/$(BUILD)/logs/synth.log 2>&1 || (tail $(CURDIR)/$(BUILD)/logs/synth.log; exit 1)
	sed -E $(SYNTH_EDITS) $(ORFS_RESULTS)/1_2_yosys.v > $@.new
	mv $@.new $@
	@echo "fingerprint synth: netlist $$(md5sum < $@ | cut -d' ' -f1)" | tee -a $(BUILD)/logs/synth.log

# project stages
$(BUILD)/modules.txt: $(BUILD)/keys/floorplan $(BUILD)/synth/frec.v
	mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/modules.tcl > $(BUILD)/logs/modules.log 2>&1 || (tail $(BUILD)/logs/modules.log; exit 1)

$(BUILD)/floorplan.odb: $(BUILD)/keys/floorplan $(BUILD)/modules.txt
	$(FLOW_ENV) FLOW_INPUT=synth $(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || (tail $(BUILD)/logs/floorplan.log; exit 1)

$(BUILD)/grid.odb: $(BUILD)/keys/grid $(BUILD)/floorplan.odb
	$(FLOW_ENV) FLOW_INPUT=floorplan.odb $(OPENROAD) flow/grid.tcl > $(BUILD)/logs/grid.log 2>&1 || (tail $(BUILD)/logs/grid.log; exit 1)

$(BUILD)/scan.odb: $(BUILD)/keys/scan $(BUILD)/grid.odb
	$(FLOW_ENV) FLOW_INPUT=grid.odb $(OPENROAD) flow/scan.tcl > $(BUILD)/logs/scan.log 2>&1 || (tail $(BUILD)/logs/scan.log; exit 1)

$(BUILD)/global.odb: $(BUILD)/keys/global $(BUILD)/scan.odb
	$(FLOW_ENV) FLOW_INPUT=scan.odb $(OPENROAD) flow/global.tcl > $(BUILD)/logs/global.log 2>&1 || (tail $(BUILD)/logs/global.log; exit 1)

$(BUILD)/placed.odb: $(BUILD)/keys/place $(BUILD)/global.odb
	$(FLOW_ENV) FLOW_INPUT=global.odb $(OPENROAD) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || (tail $(BUILD)/logs/place.log; exit 1)

# floorplan and scan targets
# The check reads whatever database CHECK_DB names and builds nothing, so CI checks the database
# that it has just placed. The moved-pin case must fail on the exchange pins, and the wider die
# on the outline.
CHECK_DB ?= $(BUILD)/placed.odb
CHECK = $(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/floorplan_check.tcl

floorplan-check:
	$(CHECK) > $(BUILD)/logs/floorplan_check.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/logs/floorplan_check.log; exit $$status

floorplan-check-cases:
	CHECK_CASE=tests/cases/floorplan_moved_pin.tcl $(CHECK) > $(BUILD)/logs/floorplan_moved_pin.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL exchange" $(BUILD)/logs/floorplan_moved_pin.log && \
	    echo "moved-pin case: exchange check failed as expected"
	CHECK_CASE=tests/cases/floorplan_wider_die.tcl $(CHECK) > $(BUILD)/logs/floorplan_wider_die.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL outline" $(BUILD)/logs/floorplan_wider_die.log && \
	    echo "wider-die case: outline check failed as expected"

# The ECO's tie check must pass an antenna diode on a tie net of eight flops and list the net
# once a ninth flop joins it.
tie-check-case:
	$(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/cases/tie_diode.tcl > $(BUILD)/logs/tie_diode.log 2>&1; status=$$?; \
	    grep -E "^(diode|ninth|FAIL)" $(BUILD)/logs/tie_diode.log; test $$status -eq 0 && grep -q "^ninth load: the tie net is listed" $(BUILD)/logs/tie_diode.log

# continuous integration
# Synthesis through global placement, whose stage checks stop on unconstrained endpoints,
# unmatched SDC names and unconnected supplies, then the floorplan check and the early sign-off.
ci-flow: $(BUILD)/global.odb
	status=0; \
	$(MAKE) -f flow.mk KIT=$(KIT) CHECK_DB=$(BUILD)/global.odb floorplan-check || status=1; \
	$(MAKE) -f flow.mk KIT=$(KIT) CHECK_DB=$(BUILD)/global.odb floorplan-check-cases || status=1; \
	$(MAKE) -f flow.mk KIT=$(KIT) CHECK_DB=$(BUILD)/global.odb tie-check-case || status=1; \
	signoff run signoff/frec_$(KIT).toml --early $(BUILD)/global.odb --out $(BUILD)/early || status=1; \
	exit $$status

# placement picture
picture: $(BUILD)/placed.odb
	$(FLOW_ENV) $(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	FLOW_BUILD=$(BUILD) FLOW_PICTURE=runs/$(KIT)_placement.png QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture.py

# routed layout picture
LAYER_COLOURS_asap7 := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
LAYER_COLOURS_sg13g2 := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
ROUTING_LAYERS_asap7 := 20/0 30/0 40/0 50/0 60/0
ROUTING_LAYERS_sg13g2 := 8/0 10/0 30/0 50/0 67/0
layout-picture: $(BUILD)/final/frec.gds
	FLOW_GDS=$< FLOW_PICTURE=runs/$(KIT)_layout.png FLOW_LAYERS=$(LAYER_COLOURS_$(KIT)) FLOW_SHOWN="$(ROUTING_LAYERS_$(KIT))" \
	    QT_QPA_PLATFORM=offscreen klayout -z -r flow/layout_picture.py

# clock tree, routing and stream out
include flow/backend.mk
include flow/views.mk
include flow/handoff.mk
