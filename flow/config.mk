PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = fec_slice
export DESIGN_NICKNAME = fec_slice
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# flow.sdc sources its parts, so the flow can't read the period from it
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# synthesis
export CORNER = WC

# the simulator and the sign-off read the RTL through slang; Yosys's own Verilog reader
# names registers after other aliases, and the netlist then failed the comparison with the RTL
export SYNTH_HDL_FRONTEND = slang

# the first Vt gives the flops, ties and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# the stock adder map (FAx1, HAxp5) gives carry chains too slow for 1 GHz here
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# kept flat, because hierarchical synthesis gave 10% more cells and brought SLVT to 27%
export SYNTH_HIERARCHICAL = 0

# the reset trees' replicas, marked keep in the RTL, stay single flip-flops under their own names;
# merged by synthesis, they left the comparison with the RTL without partners for them
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl
