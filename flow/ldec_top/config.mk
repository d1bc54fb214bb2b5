# ============================================================================
# config.mk : top level synthesis settings
# ============================================================================

export DESIGN_NAME     = ldec_top
export DESIGN_NICKNAME = ldec_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The lanes and the reconstruction unit are hardened blocks. The top reads
# them as black boxes, which slang still elaborates, so their own modules
# are read too, and their abstracts are linked at the floorplan.
export VERILOG_FILES      = $(sort $(wildcard $(LDEC_ROOT)/rtl/ldec_*.sv))
export SYNTH_BLACKBOXES   = ldec_lane ldec_recon
export SDC_FILE           = $(LDEC_FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

# The MAC array's nested loops unroll past slang's default limit of 4,000
export SYNTH_SLANG_ARGS   = --unroll-limit=100000

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The weight SRAM's view only lets slang elaborate the black-boxed lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and ABC's area pass leave the gather adders and
# the broadcast selects short of the clock, so ABC maps them for delay.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
