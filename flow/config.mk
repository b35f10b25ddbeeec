# ------------------------------------------------------------------
# config.mk : ORFS synthesis settings for cholesky_precoder
# ------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = cholesky_precoder
export DESIGN_NICKNAME = cholesky_precoder
export PLATFORM        = asap7

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/func.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corner and clock
# The platform defaults to the fast corner, so synthesis is pointed at
# the slow one and given the 1 GHz target directly.
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Threshold voltages
# LVT comes first, so flops, clock gates and tie cells are LVT. SLVT
# is left to ABC for critical gates and is held under 35% of instances.
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock full-adder map and Yosys's internal ABC pass both gave
# slower multipliers on this platform, so both are switched off.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_HIERARCHICAL = 0

# Own script: register enables become ICG clock gates ahead of dfflibmap
export SYNTH_SCRIPT        = $(PROJECT_ROOT)/flow/synth.tcl
export CLOCK_GATE_CELL     = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# DONT_USE_CELLS is given on make's command line, because the platform
# assigns it unconditionally. The list there drops SDF* and ICG* and adds
# DFFHQx4, which has no scan twin.
