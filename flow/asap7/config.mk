export DESIGN_NAME = frec
export DESIGN_NICKNAME = frec
export PLATFORM = asap7

FREC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export VERILOG_FILES = $(FREC_ROOT)/rtl/asap7/frec_clock_gate.sv $(sort $(wildcard $(FREC_ROOT)/rtl/frec*.sv))
export SDC_FILE = $(FREC_ROOT)/constraints/asap7/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# libraries
# Synthesis maps to LVT at the slow corner. SLVT is left to timing repair after placement, which
# keeps its share under the limit. The clock-gate wrapper instantiates the RVT gate, so that one
# sequential library and its LEF come along.
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# synthesis
# The stock adder map and the coarse ABC pass give slow arithmetic at this clock.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
