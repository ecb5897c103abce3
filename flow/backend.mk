.PHONY: cts route eco final

ECO_SCRIPTS := flow/extract.tcl flow/tie_loads.tcl flow/clock_trim.tcl flow/eco.tcl flow/keep_out.tcl

cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco2/eco.odb
final: $(BUILD)/final/frec.gds

$(BUILD)/keys/cts: $(BUILD)/keys/place FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) $(SHIFT_SDC) flow/cts.tcl)
$(BUILD)/keys/route: $(BUILD)/keys/cts FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) $(SHIFT_SDC) flow/route.tcl flow/keep_out.tcl)
$(BUILD)/keys/eco: $(BUILD)/keys/route FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) $(SHIFT_SDC) $(ECO_SCRIPTS))
$(BUILD)/keys/eco2: $(BUILD)/keys/eco FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) $(SHIFT_SDC) $(ECO_SCRIPTS))
$(BUILD)/keys/final: $(BUILD)/keys/eco2 FORCE
	$(call write_key,$< $(SETTINGS) flow/$(KIT)/backend.tcl $(SDC) flow/final.tcl)

# clock tree, routing and stream out
$(BUILD)/cts.odb: $(BUILD)/keys/cts $(BUILD)/placed.odb
	$(FLOW_ENV) FLOW_INPUT=placed.odb $(OPENROAD) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || (tail $(BUILD)/logs/cts.log; exit 1)

$(BUILD)/routed.odb: $(BUILD)/keys/route $(BUILD)/cts.odb
	$(FLOW_ENV) FLOW_INPUT=cts.odb $(OPENROAD) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || (tail $(BUILD)/logs/route.log; exit 1)

# last repairs on the routed database
# The routed database is extracted in a session of its own, because extraction drops the
# router's patches from the database in memory. The clock trim swaps tree cells between
# threshold flavours in a session with the slow corner alone. The ECO session stops with
# status 3 when the router stops in pin access (DRT-1231), after it has listed the cell; the
# round then starts again from the trimmed database, up to five times.
eco_round = \
	$(FLOW_ENV) FLOW_BUILD=$(1) FLOW_INPUT=$(2) SPEF_OUTPUT=routed $(OPENROAD) flow/extract.tcl > $(3)_extract.log 2>&1 || { tail $(3)_extract.log; exit 1; }; \
	$(FLOW_ENV) FLOW_BUILD=$(1) FLOW_INPUT=$(2) $(OPENROAD) flow/clock_trim.tcl > $(3)_trim.log 2>&1 || { tail $(3)_trim.log; exit 1; }; \
	rm -f $(1)/eco_retry.txt; \
	for attempt in 1 2 3 4 5; do \
	    $(FLOW_ENV) FLOW_BUILD=$(1) FLOW_INPUT=trimmed.odb $(OPENROAD) flow/eco.tcl > $(3).log 2>&1; status=$$?; \
	    test $$status -eq 3 || break; \
	    mv $(3).log $(3)_attempt$$attempt.log; \
	done; \
	test $$status -eq 0 || { tail $(3).log; exit 1; }

$(BUILD)/eco.odb: $(BUILD)/keys/eco $(BUILD)/routed.odb
	$(call eco_round,$(BUILD),routed.odb,$(BUILD)/logs/eco)

# second round
# The first round repairs from the parasitics of the routes before it, and the nets that it
# reroutes come out longer or shorter (IHP run 13: +0.081 ns of setup after repair, -0.025 ns
# at sign-off on two endpoints). The same scripts run once more, in a folder of their own, on
# the first round's database and its extraction; with nothing to repair, they keep it as it is.
$(BUILD)/eco2/eco.odb: $(BUILD)/keys/eco2 $(BUILD)/eco.odb
	mkdir -p $(BUILD)/eco2/logs
	cp $(BUILD)/modules.txt $(BUILD)/eco2/modules.txt
	$(call eco_round,$(BUILD)/eco2,../eco.odb,$(BUILD)/logs/eco2)

# The database, DEF, netlist and GDS come from one run, so the GDS stands for all of them.
$(BUILD)/final/frec.gds: $(BUILD)/keys/final $(BUILD)/eco2/eco.odb
	rm -rf $(BUILD)/final
	$(FLOW_ENV) FLOW_INPUT=eco2/eco.odb $(OPENROAD) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || (tail $(BUILD)/logs/final.log; exit 1)
