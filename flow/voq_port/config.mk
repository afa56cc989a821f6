# voq_port synthesis settings

export DESIGN_NAME = voq_port
export DESIGN_NICKNAME = voq_port
export PLATFORM = asap7

export VERILOG_FILES := $(shell python3 flow/design_files.py designs/voq_port.json)
export SDC_FILE = constraints/voq_port_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# The stock adder map gives slow ripple adders on the fill-count loop.
export ADDER_MAP_FILE =
