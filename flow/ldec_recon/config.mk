# ============================================================================
# config.mk : reconstruction unit synthesis settings
# ============================================================================

export DESIGN_NAME     = ldec_recon
export DESIGN_NICKNAME = ldec_recon
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(LDEC_ROOT)/rtl/ldec_recon*.sv)) \
                            $(LDEC_ROOT)/rtl/ldec_clock_gate.sv
export SDC_FILE           = $(LDEC_FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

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
