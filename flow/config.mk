export DESIGN_NAME = bre
export PLATFORM = sky130hd
export NUM_CORES = 4

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = $(FLOW_RUN)/synth.sdc
export ABC_CLOCK_PERIOD_IN_PS = 13333

# MACROS
# Run-time copies of the SRAM views: Liberty without the 0.04 ns limit on the
# address and mask pins, and LEF with gate areas on the input pins.
KIT_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_CELLS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(FLOW_RUN)/kit/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(SRAM_CELLS),$(FLOW_RUN)/kit/$(cell)_TT_1p8V_25C.lib)

# CORNERS
# Synthesis maps against the slow corner, where the block is signed off.
KIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_CELLS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_CELLS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
override export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# ABC's area script maps for delay here. With -noabc the RTL's own
# parallel-prefix adders stay trees. The stock adder map turns the
# multipliers' carry-save rows into full-adder cells: 75,000 cells in
# place of 129,000, and no global-route overflow at placement.
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
