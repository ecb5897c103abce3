VIEWS_FINAL ?= $(BUILD)/final
VIEWS_DB ?= $(VIEWS_FINAL)/frec.odb
VIEWS_SPEF ?= $(VIEWS_FINAL)/frec.spef
VIEWS_NETLIST ?= $(VIEWS_FINAL)/frec.v
VIEWS_SDC ?= constraints/$(KIT)/func.sdc
VIEWS_OUT ?= $(BUILD)/views

VIEW_CORNERS_asap7 := SS TT FF
VIEW_CORNERS_sg13g2 := slow typical fast
VIEW_CORNERS := $(VIEW_CORNERS_$(KIT))
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/frec_$(corner).lib $(VIEWS_OUT)/frec_$(corner)_early.lib)

VIEWS_ENV = $(FLOW_ENV) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUT=$(VIEWS_OUT)
ROW_ENV = ROW_KIT=$(KIT) ROW_VIEWS=$(VIEWS_OUT) ROW_NETLIST=$(VIEWS_NETLIST) ROW_SPEF=$(VIEWS_SPEF) TMPDIR=/tmp
ROW_STA = sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: views row-check row-check-case
.PRECIOUS: $(VIEWS_OUT)/keys/%

# hand-off views
# The final stage writes database, netlist and SPEF in one run, so its GDS stands for them.
views: $(VIEWS_OUT)/frec.lef $(LIBERTY_VIEWS)

ifeq ($(VIEWS_FINAL),$(BUILD)/final)
$(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_NETLIST): $(BUILD)/final/frec.gds
endif

$(VIEWS_OUT)/keys/lef: $(VIEWS_DB) FORCE
	$(call write_key,$(VIEWS_DB) flow/$(KIT)/kit.tcl flow/views.tcl)
$(VIEWS_OUT)/keys/%: $(VIEWS_DB) $(VIEWS_SPEF) FORCE
	$(call write_key,$(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SDC) flow/$(KIT)/kit.tcl flow/views.tcl,$*)

$(VIEWS_OUT)/frec.lef: $(VIEWS_OUT)/keys/lef
	mkdir -p $(VIEWS_OUT)/logs
	$(VIEWS_ENV) VIEWS_VIEW=lef $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/logs/lef.log 2>&1 || (tail $(VIEWS_OUT)/logs/lef.log; exit 1)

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
	    test $$? -eq 1 && grep -q "^FAIL $(firstword $(VIEW_CORNERS)) west_to_mid setup" $(VIEWS_OUT)/row_case/row_check.log && \
	    echo "shifted-output case: the west-to-mid setup check failed as expected"
