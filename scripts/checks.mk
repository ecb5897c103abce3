KIT ?= asap7
CHECK_DB ?= build/$(KIT)/placed.odb
CHECK_SPEF ?=
CHECKS_BUILD = build/checks/$(KIT)
CHECKS_ENV = FLOW_KIT=$(KIT) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) TMPDIR=/tmp
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads 4

.PHONY: scan-flush scan-flush-case targets targets-case ir-half ir-half-case hold-extraction hold-extraction-case

# scan shift through every chain
scan-flush:
	sh scripts/scan_flush.sh $(KIT) $(CHECK_DB)

# The swapped-input case must fail on the two chains that it crosses.
scan-flush-case:
	mkdir -p $(CHECKS_BUILD)
	sh scripts/scan_flush.sh $(KIT) $(CHECK_DB) tests/cases/scan_swap.tcl > $(CHECKS_BUILD)/scan_swap.log 2>&1; \
	    test $$? -eq 1 && grep -q "^chain 0: scan_out\[0\] never repeats" $(CHECKS_BUILD)/scan_swap.log && \
	    grep -q "^chain 1: scan_out\[1\] never repeats" $(CHECKS_BUILD)/scan_swap.log && \
	    echo "swapped-input case: chains 0 and 1 failed as expected"

# clock insertion and skew at every corner, SLVT share, utilization and outline
# CHECK_SPEF names a folder with one SPEF a corner (CORNER.spef), else parasitics are estimated.
targets:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_ENV) $(CHECKS_OPENROAD) scripts/targets.tcl > $(CHECKS_BUILD)/targets.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|N/A)" $(CHECKS_BUILD)/targets.log; exit $$status

# The stretched outline must fail on every kit, and the all-SLVT case on the SLVT share.
targets-case:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_ENV) CHECK_CASE=tests/cases/targets_outline.tcl $(CHECKS_OPENROAD) scripts/targets.tcl \
	    > $(CHECKS_BUILD)/targets_outline.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL outline" $(CHECKS_BUILD)/targets_outline.log && \
	    echo "stretched outline case: the outline failed as expected"
ifeq ($(KIT),asap7)
	$(CHECKS_ENV) CHECK_CASE=tests/cases/targets_slvt.tcl $(CHECKS_OPENROAD) scripts/targets.tcl \
	    > $(CHECKS_BUILD)/targets_slvt.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL slvt_share" $(CHECKS_BUILD)/targets_slvt.log && \
	    echo "all-SLVT case: the SLVT share failed as expected"
endif

# static drop within half of the limit, read from the full sign-off run
ir-half:
	python3 scripts/ir_half.py signoff/frec_$(KIT).limits.toml build/signoff/frec_$(KIT)/report.json

# A drop of 1.4% must fail against the 1% share on ASAP7.
ir-half-case:
	! python3 scripts/ir_half.py signoff/frec_asap7.limits.toml tests/cases/ir_half_over.json

# hold at the fast corner from the flow's own extraction of the final database and from sign-off's
# The flow's extract stage writes its SPEF into a folder of the check's own, beside a link to the
# database, since it reads both from its build folder.
HOLD_FAST_asap7 := FF
HOLD_FAST_sg13g2 := fast_1p32V_m40C
HOLD_SLOW_asap7 := SS
HOLD_SLOW_sg13g2 := slow_1p08V_125C
HOLD_SIGNOFF_SPEF ?= build/signoff/frec_$(KIT)/parasitics/$(HOLD_FAST_$(KIT)).spef
PORT_SPEF_SLOW ?= build/signoff/frec_$(KIT)/parasitics/$(HOLD_SLOW_$(KIT)).spef
HOLD_MODULES ?= build/$(KIT)/modules.txt
HOLD_BUILD = $(CHECKS_BUILD)/hold
hold-extraction: CHECK_DB = build/$(KIT)/final/frec.odb
hold-extraction:
	rm -rf $(HOLD_BUILD)
	mkdir -p $(HOLD_BUILD)
	cp $(HOLD_MODULES) $(HOLD_BUILD)/modules.txt
	ln -s $(abspath $(CHECK_DB)) $(HOLD_BUILD)/frec.odb
	$(CHECKS_ENV) FLOW_BUILD=$(HOLD_BUILD) FLOW_INPUT=frec.odb SPEF_OUTPUT=flow $(CHECKS_OPENROAD) flow/extract.tcl \
	    > $(HOLD_BUILD)/extract.log 2>&1 || { tail $(HOLD_BUILD)/extract.log; exit 1; }
	$(CHECKS_ENV) HOLD_LOGS=$(HOLD_BUILD) HOLD_FLOW_SPEF=$(HOLD_BUILD)/flow_fast.spef HOLD_SIGNOFF_SPEF=$(HOLD_SIGNOFF_SPEF) \
	    PORT_SPEF_slow=$(PORT_SPEF_SLOW) PORT_SPEF_fast=$(HOLD_SIGNOFF_SPEF) \
	    $(CHECKS_OPENROAD) scripts/hold_extraction.tcl > $(HOLD_BUILD)/hold_extraction.log 2>&1; status=$$?; \
	    cat $(HOLD_BUILD)/hold_extraction.log; exit $$status

# A heavier output load in the flow's session alone must fail the port comparison.
hold-extraction-case: CHECK_DB = build/$(KIT)/final/frec.odb
hold-extraction-case:
	mkdir -p $(HOLD_BUILD)_case
	$(CHECKS_ENV) HOLD_LOGS=$(HOLD_BUILD)_case PORT_ONLY=1 PORT_CASE=tests/cases/port_heavier_load.tcl \
	    PORT_SPEF_slow=$(PORT_SPEF_SLOW) PORT_SPEF_fast=$(HOLD_SIGNOFF_SPEF) \
	    $(CHECKS_OPENROAD) scripts/hold_extraction.tcl > $(HOLD_BUILD)_case/hold_extraction.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL ports: the flow's worst port slack differs" $(HOLD_BUILD)_case/hold_extraction.log && \
	    echo "heavier-load case: the port comparison failed as expected"
