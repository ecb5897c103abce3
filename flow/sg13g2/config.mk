export DESIGN_NAME = frec
export DESIGN_NICKNAME = frec
export PLATFORM = ihp-sg13g2

FREC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export VERILOG_FILES = $(FREC_ROOT)/rtl/sg13g2/frec_clock_gate.sv $(sort $(wildcard $(FREC_ROOT)/rtl/frec*.sv))
export SDC_FILE = $(FREC_ROOT)/constraints/sg13g2/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 5714

# libraries
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# ABC's area script maps for delay and closes this clock, where the speed script misses by
# about a nanosecond. Its buffers are removed again at the floorplan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
