VIEWS_FINAL ?= $(BUILD)/final
VIEWS_DB ?= $(VIEWS_FINAL)/frec.odb
VIEWS_NETLIST ?= $(VIEWS_FINAL)/frec.v
VIEWS_SDC ?= constraints/$(KIT)/func.sdc
VIEWS_OUT ?= $(BUILD)/views

VIEW_CORNERS_asap7 := SS TT FF
VIEW_CORNERS_sg13g2 := slow typical fast
VIEW_CORNERS := $(VIEW_CORNERS_$(KIT))
VIEW_SLOW := $(firstword $(VIEW_CORNERS))
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/frec_$(corner).spef)
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/frec_$(corner).lib $(VIEWS_OUT)/frec_$(corner)_early.lib)

VIEWS_ENV = $(FLOW_ENV) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUT=$(VIEWS_OUT)
ROW_ENV = ROW_KIT=$(KIT) ROW_VIEWS=$(VIEWS_OUT) ROW_NETLIST=$(VIEWS_NETLIST) ROW_SDC=$(VIEWS_SDC) TMPDIR=/tmp
ROW_STA = sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: views row-check row-check-case row-check-input-case
.PRECIOUS: $(VIEWS_OUT)/keys/%

# hand-off views
# The final stage writes database and netlist in one run, so its GDS stands for them.
views: $(VIEWS_OUT)/frec.lef $(SPEF_VIEWS) $(LIBERTY_VIEWS)

ifeq ($(VIEWS_FINAL),$(BUILD)/final)
$(VIEWS_DB) $(VIEWS_NETLIST): $(BUILD)/final/frec.gds
endif

$(VIEWS_OUT)/keys/lef: $(VIEWS_DB) FORCE
	$(call write_key,$(VIEWS_DB) flow/$(KIT)/kit.tcl flow/views.tcl)
$(VIEWS_OUT)/keys/spef: $(VIEWS_DB) FORCE
	$(call write_key,$(VIEWS_DB) flow/$(KIT)/kit.tcl flow/$(KIT)/backend.tcl flow/views.tcl)
$(VIEWS_OUT)/keys/%: $(VIEWS_OUT)/frec_%.spef FORCE
	$(call write_key,$(VIEWS_DB) $(VIEWS_OUT)/frec_$*.spef $(VIEWS_SDC) flow/$(KIT)/kit.tcl flow/views.tcl,$*)

$(VIEWS_OUT)/frec.lef: $(VIEWS_OUT)/keys/lef
	mkdir -p $(VIEWS_OUT)/logs
	$(VIEWS_ENV) VIEWS_VIEW=lef $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/logs/lef.log 2>&1 || (tail $(VIEWS_OUT)/logs/lef.log; exit 1)

# parasitics at each corner, from one extraction
$(VIEWS_OUT)/frec_$(VIEW_SLOW).spef: $(VIEWS_OUT)/keys/spef
	mkdir -p $(VIEWS_OUT)/logs
	$(VIEWS_ENV) VIEWS_VIEW=spef $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/logs/spef.log 2>&1 || (tail $(VIEWS_OUT)/logs/spef.log; exit 1)
$(filter-out $(VIEWS_OUT)/frec_$(VIEW_SLOW).spef,$(SPEF_VIEWS)): $(VIEWS_OUT)/frec_$(VIEW_SLOW).spef
	test -f $@

# Each corner is written in a session of its own. With several corners loaded, every view
# would get the slow corner's clock-to-output.
$(VIEWS_OUT)/frec_%.lib: $(VIEWS_OUT)/keys/%
	mkdir -p $(VIEWS_OUT)/logs
	$(VIEWS_ENV) VIEWS_VIEW=$* $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/logs/$*.log 2>&1 || (tail $(VIEWS_OUT)/logs/$*.log; exit 1)

# the early view comes from the same session
$(VIEWS_OUT)/frec_%_early.lib: $(VIEWS_OUT)/frec_%.lib
	test -f $@

# three-instance row, from the views against flat timing
row-check: views $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_OUT)/row
	$(ROW_ENV) ROW_LOGS=$(VIEWS_OUT)/row $(ROW_STA) scripts/row_check.tcl > $(VIEWS_OUT)/row/row_check.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)" $(VIEWS_OUT)/row/row_check.log; exit $$status

# The shifted view must fail the agreement on the boundary that it drives.
row-check-case: views $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_OUT)/row_case
	$(ROW_ENV) ROW_LOGS=$(VIEWS_OUT)/row_case ROW_CASE=tests/cases/row_shifted_output.tcl $(ROW_STA) scripts/row_check.tcl \
	    > $(VIEWS_OUT)/row_case/row_check.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL $(VIEW_SLOW) west_to_mid setup" $(VIEWS_OUT)/row_case/row_check.log && \
	    echo "shifted-output case: the west-to-mid setup check failed as expected"

# A heavy exchange input in the slow view must fail the load check.
row-check-input-case: views $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_OUT)/row_input_case
	$(ROW_ENV) ROW_LOGS=$(VIEWS_OUT)/row_input_case ROW_CASE=tests/cases/row_heavy_input.tcl $(ROW_STA) scripts/row_check.tcl \
	    > $(VIEWS_OUT)/row_input_case/row_check.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL $(VIEW_SLOW) exchange input east_in_valid: " $(VIEWS_OUT)/row_input_case/row_check.log && \
	    echo "heavy-input case: the exchange input check failed on east_in_valid as expected"
