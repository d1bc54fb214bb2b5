# ============================================================================
# eco.mk : B0 speed bin, timing rounds on the routed A0 databases
# ============================================================================

# Included by the Makefile, whose variables and run_stage it uses. Each
# level's B0 database is built in build/LEVEL/b0/ from build/LEVEL/final.odb.

B0_PERIOD := 893
B0_ROUNDS := 1 2
B0_DIR     = $(BUILD)/$(1)/b0
ECO_DIR   := $(LDEC_ROOT)/eco
ECO_FILES := $(ECO_DIR)/round.tcl $(ECO_DIR)/census.tcl $(ECO_DIR)/settings.tcl $(SCRIPTS)/eco_repeaters.tcl

B0_TARGETS := eco-b0 signoff-b0 frozen-check-b0 \
              $(foreach level,$(LEVELS),eco-b0-$(level) signoff-b0-$(level) frozen-check-b0-$(level) \
                  frozen-self-test-$(level) $(foreach round,$(B0_ROUNDS),b0-round$(round)-$(level)))
.PHONY: $(B0_TARGETS)

eco-b0: eco-b0-ldec_top
signoff-b0: signoff-b0-ldec_top
frozen-check-b0: $(addprefix frozen-check-b0-,$(LEVELS))

# ----------------------------------------------------------------------------
# Views of the other levels
# ----------------------------------------------------------------------------

# The flow's scripts find a level's files under $BUILD/LEVEL. A B0 level
# gets a folder of links in which LEVEL is its own b0 folder and each block
# is the block's b0 folder, so that they read the B0 views.
b0_links = mkdir -p $(call B0_DIR,$(1))/levels && \
    ln -sfn .. $(call B0_DIR,$(1))/levels/$(1) && \
    $(foreach block,$(filter-out $(1),ldec_lane ldec_recon),ln -sfn ../../../$(block)/b0 $(call B0_DIR,$(1))/levels/$(block) &&) true

b0_env = QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD=$(call B0_DIR,$(1))/levels CLK_PERIOD=$(B0_PERIOD) \
    FUNC_SDC=$(SDC_DIR)/$(1)_func.sdc

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Round N reads round N-1's database and parasitics; round 1 reads A0's
b0_before     = $(word $(1),0 1 2 3 4 5 6 7 8)
b0_input      = $(if $(filter 1,$(2)),$(BUILD)/$(1)/final.odb,$(call B0_DIR,$(1))/round$(call b0_before,$(2))/eco.odb)
b0_input_spef = $(if $(filter 1,$(2)),$(BUILD)/$(1)/final.spef,$(call B0_DIR,$(1))/round$(call b0_before,$(2))/eco.spef)
b0_previous   = $(if $(filter 1,$(2)),finish-$(1),b0-round$(call b0_before,$(2))-$(1))

b0-round1-ldec_top: eco-b0-ldec_lane eco-b0-ldec_recon
define b0_round_rule
b0-round$(2)-$(1): $(call b0_previous,$(1),$(2))
	$$(call run_stage,$(1)/b0,round$(2),$(call b0_input,$(1),$(2)) $(call b0_input_spef,$(1),$(2)) \
	    $(SDC_DIR)/$(1)_func.sdc $(SETTINGS) $(ECO_FILES) \
	    $(if $(filter ldec_top,$(1)),$(foreach block,ldec_lane ldec_recon,$(call B0_DIR,$(block))/$(block)_slow.lib)), \
	    $(B0_PERIOD) $(DONT_USE), \
	    $(call b0_links,$(1)) && \
	    $(call b0_env,$(1)) CORNERS="slow fast" B0_ROUND=$(2) \
	    B0_INPUT=$(call b0_input,$(1),$(2)) B0_INPUT_SPEF=$(call b0_input_spef,$(1),$(2)) \
	    B0_START=$(BUILD)/$(1)/final.odb B0_OUT=$(call B0_DIR,$(1))/round$(2) \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(ECO_DIR)/round.tcl)
endef
$(foreach level,$(LEVELS),$(foreach round,$(B0_ROUNDS),$(eval $(call b0_round_rule,$(level),$(round)))))

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The last round's database, netlist and parasitics, its GDS and, for a
# block, its LEF and Liberty views at the B0 period
b0_last = $(call B0_DIR,$(1))/round$(lastword $(B0_ROUNDS))

$(addprefix eco-b0-,$(LEVELS)): eco-b0-%: b0-round$(lastword $(B0_ROUNDS))-%
	$(call run_stage,$*/b0,final,$(call b0_last,$*)/eco.odb $(call b0_last,$*)/eco.def \
	    $(call b0_last,$*)/eco.v $(call b0_last,$*)/eco.spef $(SCRIPTS)/stream.sh,, \
	    $(call b0_links,$*) && \
	    for kind in odb def v spef; do cp $(call b0_last,$*)/eco.$$kind $(call B0_DIR,$*)/final.$$kind || exit 1; done && \
	    cp $(BUILD)/$*/scan_chains.txt $(call B0_DIR,$*)/scan_chains.txt && \
	    BUILD=$(call B0_DIR,$*)/levels $(SCRIPTS)/stream.sh $*)
	$(if $(filter ldec_top,$*),,$(call run_stage,$*/b0,abstract,$(call B0_DIR,$*)/final.odb \
	    $(call B0_DIR,$*)/final.spef $(SDC_DIR)/$*_func.sdc $(SETTINGS) $(SCRIPTS)/abstract.tcl,$(B0_PERIOD) $(DONT_USE), \
	    CORNER=slow $(call b0_env,$*) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(SCRIPTS)/abstract.tcl && \
	    CORNER=typical $(call b0_env,$*) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(SCRIPTS)/abstract.tcl && \
	    CORNER=fast $(call b0_env,$*) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(SCRIPTS)/abstract.tcl))

# ----------------------------------------------------------------------------
# Frozen macros, clock tree and touch budget
# ----------------------------------------------------------------------------

$(addprefix frozen-check-b0-,$(LEVELS)): frozen-check-b0-%:
	LEVEL=$* START=$(BUILD)/$*/final.odb \
	    ROUNDS="$(foreach round,$(B0_ROUNDS),$(call B0_DIR,$*)/round$(round)/eco.odb)" \
	    $(OPENROAD) -no_init -exit $(LDEC_ROOT)/scripts/frozen_check.tcl

# Faults planted in a copy of the A0 database must each fail the check
$(addprefix frozen-self-test-,$(LEVELS)): frozen-self-test-%:
	LEVEL=$* START=$(BUILD)/$*/final.odb SELF_TEST=1 \
	    $(OPENROAD) -no_init -exit $(LDEC_ROOT)/scripts/frozen_check.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# As for A0: signoff at the B0 period, then the project's own checks on the
# B0 database. A failing check does not stop the others; the target fails
# at the end.
signoff-b0-ldec_top: signoff-b0-ldec_lane signoff-b0-ldec_recon
$(addprefix signoff-b0-,$(LEVELS)): signoff-b0-%: eco-b0-%
	rc=0; \
	signoff run signoff/$*_b0.toml -j $(NUM_CORES) --record || rc=1; \
	$(MAKE) --no-print-directory frozen-check-b0-$* || rc=1; \
	LEVEL=$* ODB=$(call B0_DIR,$*)/final.odb SLVT_MAX_PCT=$(SLVT_MAX_PCT) UTIL_MIN_PCT=0 UTIL_MAX_PCT=100 \
	    $(OPENROAD) -no_init -exit $(LDEC_ROOT)/scripts/cell_metrics.tcl || rc=1; \
	$(if $(filter ldec_top,$*),LANE_NETLIST=$(call B0_DIR,ldec_lane)/final.odb RECON_NETLIST=$(call B0_DIR,ldec_recon)/final.odb) \
	    OUT_DIR=$(call B0_DIR,$*)/scan_shift scripts/scan_shift_check.sh $* $(call B0_DIR,$*)/final.odb || rc=1; \
	$(if $(filter ldec_top,$*),BUILD=$(call B0_DIR,$*)/levels CLK_PERIOD=$(B0_PERIOD) \
	    REPORT=$(LDEC_ROOT)/runs/flat_timing_b0_$(B0_PERIOD).rpt \
	    $(STA) -no_init -exit $(LDEC_ROOT)/scripts/flat_timing.tcl || rc=1;) \
	exit $$rc
