# voq synthesis settings

export DESIGN_NAME = voq
export DESIGN_NICKNAME = voq
export PLATFORM = asap7

export VERILOG_FILES := $(shell python3 flow/design_files.py designs/voq.json)
export SDC_FILE = constraints/voq_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# The partitions are hardened apart and placed as four copies.
export SYNTH_BLACKBOXES = voq_port

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# The partition's RTL stays in the file list, so its FIFO macro must be
# known to the reader even though only the black box remains.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = flow/voq/canonicalize.tcl

# Keep every module. Sizing modules for flattening needs a cost for the
# partition's black box, which it does not have before its views exist.
export SYNTH_MINIMUM_KEEP_SIZE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# The stock adder map gives slow ripple adders on the credit counters.
export ADDER_MAP_FILE =
