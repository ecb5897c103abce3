KIT ?= asap7
CHECK_DB ?= build/$(KIT)/placed.odb
CHECK_SPEF ?=
CHECKS_BUILD = build/checks/$(KIT)
CHECKS_ENV = FLOW_KIT=$(KIT) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) TMPDIR=/tmp
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads 4

.PHONY: scan-flush scan-flush-case targets targets-case ir-half ir-half-case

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
