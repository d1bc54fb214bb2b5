# ============================================================================
# config.mk : parameter lane synthesis settings
# ============================================================================

export DESIGN_NAME     = ldec_lane
export DESIGN_NICKNAME = ldec_lane
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(LDEC_ROOT)/rtl/ldec_lane*.sv)) \
                            $(LDEC_ROOT)/rtl/ldec_sram_256x64.sv \
                            $(LDEC_ROOT)/rtl/ldec_clock_gate.sv
export SDC_FILE           = $(LDEC_FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

# The MAC array's nested loops unroll past slang's default limit of 4,000
export SYNTH_SLANG_ARGS   = --unroll-limit=100000

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and ABC's area pass leave the 8x8 multipliers and
# the accumulator adders far short of the clock, so ABC maps them for delay.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
