.PHONY: cts route eco final

cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco2/eco.odb
final: $(BUILD)/final/frec.gds

$(BUILD)/keys/cts: $(BUILD)/keys/place FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) flow/cts.tcl)
$(BUILD)/keys/route: $(BUILD)/keys/cts FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) flow/route.tcl)
$(BUILD)/keys/eco: $(BUILD)/keys/route FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) flow/extract.tcl flow/eco.tcl flow/keep_out.tcl)
$(BUILD)/keys/eco2: $(BUILD)/keys/eco FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) flow/extract.tcl flow/eco.tcl flow/keep_out.tcl)
$(BUILD)/keys/final: $(BUILD)/keys/eco2 FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) flow/final.tcl)

# clock tree, routing and stream out
$(BUILD)/cts.odb: $(BUILD)/keys/cts $(BUILD)/placed.odb
	$(FLOW_ENV) FLOW_INPUT=placed.odb $(OPENROAD) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || (tail $(BUILD)/logs/cts.log; exit 1)

$(BUILD)/routed.odb: $(BUILD)/keys/route $(BUILD)/cts.odb
	$(FLOW_ENV) FLOW_INPUT=cts.odb $(OPENROAD) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || (tail $(BUILD)/logs/route.log; exit 1)

# last repairs on the routed database
# The routed database is extracted in a session of its own, because extraction drops the
# router's patches from the database in memory.
$(BUILD)/eco.odb: $(BUILD)/keys/eco $(BUILD)/routed.odb
	$(FLOW_ENV) FLOW_INPUT=routed.odb SPEF_OUTPUT=routed $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/extract.log 2>&1 || (tail $(BUILD)/logs/extract.log; exit 1)
	$(FLOW_ENV) FLOW_INPUT=routed.odb $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || (tail $(BUILD)/logs/eco.log; exit 1)

# second round
# The first round repairs from the parasitics of the routes before it, and the nets that it
# reroutes come out longer or shorter (IHP run 13: +0.081 ns of setup after repair, -0.025 ns
# at sign-off on two endpoints). The same scripts run once more, in a folder of their own, on
# the first round's database and its extraction; with nothing to repair, they keep it as it is.
$(BUILD)/eco2/eco.odb: $(BUILD)/keys/eco2 $(BUILD)/eco.odb
	mkdir -p $(BUILD)/eco2/logs
	cp $(BUILD)/modules.txt $(BUILD)/eco2/modules.txt
	$(FLOW_ENV) FLOW_BUILD=$(BUILD)/eco2 FLOW_INPUT=../eco.odb SPEF_OUTPUT=routed $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/extract2.log 2>&1 || (tail $(BUILD)/logs/extract2.log; exit 1)
	$(FLOW_ENV) FLOW_BUILD=$(BUILD)/eco2 FLOW_INPUT=../eco.odb $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/eco2.log 2>&1 || (tail $(BUILD)/logs/eco2.log; exit 1)

# The database, DEF, netlist and GDS come from one run, so the GDS stands for all of them.
$(BUILD)/final/frec.gds: $(BUILD)/keys/final $(BUILD)/eco2/eco.odb
	rm -rf $(BUILD)/final
	$(FLOW_ENV) FLOW_INPUT=eco2/eco.odb $(OPENROAD) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || (tail $(BUILD)/logs/final.log; exit 1)
