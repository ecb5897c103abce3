HANDOFF_FINAL ?= $(VIEWS_FINAL)
HANDOFF_SIGNOFF ?= build/signoff/frec_$(KIT)
HANDOFF_OUT ?= $(BUILD)/handoff
RUN ?= local

# The views come from VIEWS_FINAL, so both must name the same database.
ifneq ($(abspath $(HANDOFF_FINAL)),$(abspath $(VIEWS_FINAL)))
$(error HANDOFF_FINAL is $(HANDOFF_FINAL) but the views are made from VIEWS_FINAL $(VIEWS_FINAL))
endif

HANDOFF_DB := $(HANDOFF_FINAL)/frec.odb
HANDOFF_KEYS := $(HANDOFF_OUT)/keys
HANDOFF_SLOW := $(word 1,$(VIEW_CORNERS))
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_OUT)/frec_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_OUT)/frec_$(corner).lib $(HANDOFF_OUT)/frec_$(corner)_early.lib)
HANDOFF_FILES := $(HANDOFF_OUT)/frec.gds $(HANDOFF_OUT)/frec.lef $(HANDOFF_LIBERTY) \
    $(HANDOFF_OUT)/frec.v $(HANDOFF_OUT)/frec_physical.v $(HANDOFF_SPEF) \
    $(HANDOFF_OUT)/frec_func.sdc $(HANDOFF_OUT)/frec_shift.sdc
HANDOFF_ENV = $(FLOW_ENV) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT)
HANDOFF_CHECK_ENV = HANDOFF_KIT=$(KIT) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json TMPDIR=/tmp
HANDOFF_CHECK = openroad -no_init -no_splash -exit -threads 4 scripts/handoff_check.tcl

.PHONY: handoff-views handoff-check handoff-check-case
.PRECIOUS: $(HANDOFF_KEYS)/sdc_%

# hand-off views
handoff-views: $(HANDOFF_OUT)/manifest.txt

$(HANDOFF_KEYS)/database: $(HANDOFF_DB) FORCE
	$(call write_key,$(HANDOFF_DB) flow/$(KIT)/kit.tcl flow/handoff.tcl)
$(HANDOFF_KEYS)/sdc_%: $(HANDOFF_KEYS)/database FORCE
	$(call write_key,$< constraints/$(KIT)/$*.sdc /opt/signoff/sdc.tcl flow/$(KIT)/kit.tcl flow/handoff.tcl)

# layout, abstract, parasitics and models as made for the row check
$(HANDOFF_OUT)/frec.gds: $(HANDOFF_FINAL)/frec.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_OUT)/frec.lef: $(VIEWS_OUT)/frec.lef
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_OUT)/frec_%.spef: $(VIEWS_OUT)/frec_%.spef
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_OUT)/frec_%.lib: $(VIEWS_OUT)/frec_%.lib
	mkdir -p $(@D)
	cp $< $@

# timing and physical netlists
$(HANDOFF_OUT)/frec.v: $(HANDOFF_KEYS)/database
	mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=netlist $(OPENROAD) flow/handoff.tcl > $(HANDOFF_OUT)/logs/netlist.log 2>&1 || (tail $(HANDOFF_OUT)/logs/netlist.log; exit 1)
$(HANDOFF_OUT)/frec_physical.v: $(HANDOFF_OUT)/frec.v
	test -f $@

# constraints of each mode with the resolved reference pins
$(HANDOFF_OUT)/frec_%.sdc: $(HANDOFF_KEYS)/sdc_% $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=sdc_$* $(OPENROAD) flow/handoff.tcl > $(HANDOFF_OUT)/logs/sdc_$*.log 2>&1 || (tail $(HANDOFF_OUT)/logs/sdc_$*.log; exit 1)

# The manifest is written on every call, since the commit and the run change without the views.
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_FILES) FORCE
	sh scripts/handoff_manifest.sh $(KIT) $(HANDOFF_OUT) $(HANDOFF_DB) $(RUN)

# read-back
# The check reads whatever HANDOFF_OUT holds and builds nothing. A renamed port in the hand-off
# constraints must fail every timing session.
handoff-check:
	mkdir -p $(HANDOFF_OUT)/check
	$(HANDOFF_CHECK_ENV) HANDOFF_LOGS=$(HANDOFF_OUT)/check $(HANDOFF_CHECK) > $(HANDOFF_OUT)/check/handoff_check.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)" $(HANDOFF_OUT)/check/handoff_check.log; exit $$status

handoff-check-case:
	mkdir -p $(HANDOFF_OUT)/check_case
	$(HANDOFF_CHECK_ENV) HANDOFF_LOGS=$(HANDOFF_OUT)/check_case HANDOFF_CASE=tests/cases/handoff_renamed_port.tcl $(HANDOFF_CHECK) \
	    > $(HANDOFF_OUT)/check_case/handoff_check.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL timing func $(HANDOFF_SLOW) reads .*reg_request" $(HANDOFF_OUT)/check_case/handoff_check.log && \
	    echo "renamed-port case: the func $(HANDOFF_SLOW) session failed on the missing port as expected"
