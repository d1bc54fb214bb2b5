# ============================================================================
# Makefile : Galloon-LDEC implementation flow
# ============================================================================

LDEC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD      := $(LDEC_ROOT)/build
SCRIPTS    := $(LDEC_ROOT)/flow/scripts
FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
LEVELS     := ldec_lane ldec_recon ldec_top
STAGES     := synth floorplan pdn place cts groute droute eco finish gds abstract

NUM_CORES  ?= 8
CLK_PERIOD ?= 926
SDC_DIR    ?= $(LDEC_ROOT)/constraints

PYTHON_EXE ?= $(shell command -v python3)

export LDEC_ROOT BUILD NUM_CORES CLK_PERIOD FLOW_HOME PYTHON_EXE

# Platform list plus the 4x flop, which has no scan twin
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all $(foreach stage,$(STAGES),$(stage) $(addprefix $(stage)-,$(LEVELS))) \
        check-floorplan $(addprefix check-floorplan-,$(LEVELS)) clean
all: gds abstract

$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs (file contents and settings)
# differs from the one stored beside its result, whatever the file dates.
# run_stage LEVEL, STAGE, INPUT FILES, SETTINGS, COMMAND
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( { cat $(3) 2>/dev/null || echo missing; echo '$(4)'; } | sha256sum | cut -c1-32 ); \
	if [ -f $(BUILD)/$(1)/$(2).hash ] && [ "$$(cat $(BUILD)/$(1)/$(2).hash)" = "$$hash" ] \
	   && [ -f $(BUILD)/$(1)/$(2).done ]; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    for f in $(3); do [ -f $$f ] || { echo "$(1) $(2): missing input $$f"; exit 1; }; done; \
	    rm -f $(BUILD)/$(1)/$(2).done; \
	    echo "$(1) $(2): running, log in build/$(1)/$(2).log"; \
	    ( $(5) ) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	    echo $$hash > $(BUILD)/$(1)/$(2).hash; \
	    touch $(BUILD)/$(1)/$(2).done; \
	fi
endef

or_run = QT_QPA_PLATFORM=offscreen LEVEL=$(1) FUNC_SDC=$(SDC_DIR)/$(1)_func.sdc $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(SCRIPTS)/$(2)

SETTINGS   := $(SCRIPTS)/settings.tcl
FLOW_SETS   = $(CLK_PERIOD) $(DONT_USE)

# ----------------------------------------------------------------------------
# Synthesis (ORFS, yosys only)
# ----------------------------------------------------------------------------

# The SDC is left out of the hash, since ABC takes only CLK_PERIOD from it

# slang writes the default parameters onto the top's black-box instances,
# which the netlist readers of OpenROAD and OpenSTA reject. The blocks are
# placed with no override, so the list is dropped.
UNPARAMETERIZE := s/\b(ldec_(?:lane|recon)) \#\((?:[^()]|\([^()]*\))*\)\s*(u_\w+)/$$1 $$2/g

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(LDEC_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
       LDEC_FUNC_SDC=$(SDC_DIR)/$(1)_func.sdc ABC_CLOCK_PERIOD_IN_PS=$(CLK_PERIOD) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
orfs_sources = $(shell $(call orfs,$(1)) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
orfs_result  = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v

$(addprefix synth-,$(LEVELS)): synth-%:
	$(call run_stage,$*,synth,$(call orfs_sources,$*) $(LDEC_ROOT)/flow/$*/config.mk,$(FLOW_SETS), \
	    rm -rf $(BUILD)/$*/orfs && $(call orfs,$*) $(call orfs_result,$*) && \
	    perl -0pe '$(UNPARAMETERIZE)' $(call orfs_result,$*) > $(BUILD)/$*/synth.v && \
	    cp $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/synth_stat.txt)

# ----------------------------------------------------------------------------
# Physical stages (own Tcl in OpenROAD)
# ----------------------------------------------------------------------------

BLOCK_VIEWS := $(foreach level,ldec_lane ldec_recon,$(BUILD)/$(level)/$(level).lef \
                 $(foreach corner,slow typical fast,$(BUILD)/$(level)/$(level)_$(corner).lib))

BLOCK_LATENCY := $(foreach level,ldec_lane ldec_recon,$(BUILD)/$(level)/$(level)_slow.latency)

floorplan-ldec_top: abstract-ldec_lane abstract-ldec_recon
$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(call run_stage,$*,floorplan,$(BUILD)/$*/synth.v $(SETTINGS) \
	    $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_swap.tcl $(if $(filter ldec_top,$*),$(BLOCK_VIEWS)), \
	    $(FLOW_SETS),$(call or_run,$*,floorplan.tcl))

$(addprefix pdn-,$(LEVELS)): pdn-%: floorplan-%
	$(call run_stage,$*,pdn,$(BUILD)/$*/floorplan.odb $(SETTINGS) $(SCRIPTS)/pdn.tcl, \
	    $(FLOW_SETS),$(call or_run,$*,pdn.tcl))

$(addprefix place-,$(LEVELS)): place-%: pdn-%
	$(call run_stage,$*,place,$(BUILD)/$*/pdn.odb $(SDC_DIR)/$*_func.sdc $(SETTINGS) \
	    $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl \
	    $(if $(filter ldec_top,$*),$(BUILD)/ldec_lane/scan_chains.txt $(BUILD)/ldec_recon/scan_chains.txt), \
	    $(FLOW_SETS),$(call or_run,$*,place.tcl))

# Hold is repaired at the fast corner too, so these stages load both
$(addprefix cts-,$(LEVELS)): cts-%: place-%
	$(call run_stage,$*,cts,$(BUILD)/$*/place.odb $(SDC_DIR)/$*_func.sdc $(SETTINGS) $(SCRIPTS)/cts.tcl \
	    $(if $(filter ldec_top,$*),$(SCRIPTS)/cts_top.tcl $(SCRIPTS)/cts_partitions.tcl $(BLOCK_LATENCY), \
	    $(SCRIPTS)/cts_block.tcl $(SCRIPTS)/clock_leaves.tcl),$(FLOW_SETS), \
	    CORNERS="slow fast" $(call or_run,$*,cts.tcl))

$(addprefix groute-,$(LEVELS)): groute-%: cts-%
	$(call run_stage,$*,groute,$(BUILD)/$*/cts.odb $(SDC_DIR)/$*_func.sdc $(SETTINGS) \
	    $(SCRIPTS)/groute.tcl $(if $(filter ldec_top,$*),$(SCRIPTS)/cts_partitions.tcl $(BLOCK_LATENCY)),$(FLOW_SETS), \
	    CORNERS="slow fast" $(call or_run,$*,groute.tcl))

$(addprefix droute-,$(LEVELS)): droute-%: groute-%
	$(call run_stage,$*,droute,$(BUILD)/$*/groute.odb $(SETTINGS) $(SCRIPTS)/droute.tcl, \
	    $(FLOW_SETS),$(call or_run,$*,droute.tcl))

# Repair of the last misses on the routed database, with incremental routing,
# in two rounds. The second starts from the first's database and parasitics,
# so that it sees the routed wires of the first round's buffers; a round with
# nothing left to repair writes its input through. The first round's files
# keep the prefix round1_.
eco_round1 = for f in eco.odb eco.spef eco_report.txt eco_timing.txt eco_changes.txt eco_drc.rpt; do \
                 rm -f $(BUILD)/$(1)/round1_$$f; \
                 if [ -f $(BUILD)/$(1)/$$f ]; then mv $(BUILD)/$(1)/$$f $(BUILD)/$(1)/round1_$$f; fi; \
             done && \
             if grep -q "eco.odb kept" $(BUILD)/$(1)/round1_eco_report.txt; \
             then drc=$(BUILD)/$(1)/round1_eco_drc.rpt; else drc=$(BUILD)/$(1)/droute_drc.rpt; fi && \
             ECO_INPUT=$(BUILD)/$(1)/round1_eco.odb ECO_INPUT_DRC=$$drc
$(addprefix eco-,$(LEVELS)): eco-%: droute-%
	$(call run_stage,$*,eco,$(BUILD)/$*/route.odb $(BUILD)/$*/droute_drc.rpt $(SDC_DIR)/$*_func.sdc $(SETTINGS) \
	    $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_repeaters.tcl $(SCRIPTS)/clock_leaves.tcl \
	    $(if $(filter ldec_top,$*),$(BLOCK_LATENCY)), \
	    $(FLOW_SETS) eco-rounds-2, \
	    CORNERS="slow fast" $(call or_run,$*,eco.tcl) && \
	    $(call eco_round1,$*) CORNERS="slow fast" $(call or_run,$*,eco.tcl))

$(addprefix finish-,$(LEVELS)): finish-%: eco-%
	$(call run_stage,$*,finish,$(BUILD)/$*/eco.odb $(SDC_DIR)/$*_func.sdc $(SETTINGS) \
	    $(SCRIPTS)/finish.tcl,$(FLOW_SETS),CORNERS="slow fast" $(call or_run,$*,finish.tcl))

BLOCK_GDS := $(foreach level,ldec_lane ldec_recon,$(BUILD)/$(level)/final.gds)

gds-ldec_top: gds-ldec_lane gds-ldec_recon
$(addprefix gds-,$(LEVELS)): gds-%: finish-%
	$(call run_stage,$*,gds,$(BUILD)/$*/final.def $(SCRIPTS)/stream.sh \
	    $(if $(filter ldec_top,$*),$(BLOCK_GDS) $(BLOCK_VIEWS)),,$(SCRIPTS)/stream.sh $*)

# One session a corner, so that each view keeps its own clock-to-output
$(addprefix abstract-,ldec_lane ldec_recon): abstract-%: finish-%
	$(call run_stage,$*,abstract,$(BUILD)/$*/final.odb $(BUILD)/$*/final.spef $(SDC_DIR)/$*_func.sdc \
	    $(SETTINGS) $(SCRIPTS)/abstract.tcl,$(FLOW_SETS), \
	    CORNER=slow $(call or_run,$*,abstract.tcl) && \
	    CORNER=typical $(call or_run,$*,abstract.tcl) && \
	    CORNER=fast $(call or_run,$*,abstract.tcl))
abstract-ldec_top:
	@echo "ldec_top is the top level and has no abstract"

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	LEVEL=$* ODB=$(BUILD)/$*/place.odb $(OPENROAD) -no_init -exit $(LDEC_ROOT)/scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Netlist of the level, Verilog or database
SCAN_NETLIST = $(BUILD)/$*/final.odb
SCAN_BLOCKS  = LANE_NETLIST=$(BUILD)/ldec_lane/final.odb RECON_NETLIST=$(BUILD)/ldec_recon/final.odb

.PHONY: scan-check $(addprefix scan-check-,$(LEVELS)) $(addprefix scan-self-test-,$(LEVELS))
scan-check: $(addprefix scan-check-,$(LEVELS))
$(addprefix scan-check-,$(LEVELS)): scan-check-%:
	$(SCAN_BLOCKS) scripts/scan_shift_check.sh $* $(SCAN_NETLIST)
$(addprefix scan-self-test-,$(LEVELS)): scan-self-test-%:
	$(SCAN_BLOCKS) scripts/scan_shift_check.sh --self-test $* $(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Constraint checks after placement
# ----------------------------------------------------------------------------

.PHONY: check-constraints $(addprefix check-constraints-,$(LEVELS))
check-constraints: $(addprefix check-constraints-,$(LEVELS))
$(addprefix check-constraints-,$(LEVELS)): check-constraints-%:
	$(call or_run,$*,check_constraints.tcl)

# ----------------------------------------------------------------------------
# Own measurements: SLVT share and utilization
# ----------------------------------------------------------------------------

# Level: starting utilization band (percent)
UTIL_BAND_ldec_lane  := 52 57
UTIL_BAND_ldec_recon := 58 63
UTIL_BAND_ldec_top   := 0 100
SLVT_MAX_PCT         ?= 28

.PHONY: metrics $(addprefix metrics-,$(LEVELS))
metrics: $(addprefix metrics-,$(LEVELS))
$(addprefix metrics-,$(LEVELS)): metrics-%:
	LEVEL=$* ODB=$(BUILD)/$*/place.odb SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	    UTIL_MIN_PCT=$(word 1,$(UTIL_BAND_$*)) UTIL_MAX_PCT=$(word 2,$(UTIL_BAND_$*)) \
	    $(OPENROAD) -no_init -exit $(LDEC_ROOT)/scripts/cell_metrics.tcl

# The routed level against the SLVT cap; its utilization is reported only
.PHONY: metrics-final $(addprefix metrics-final-,$(LEVELS))
metrics-final: $(addprefix metrics-final-,$(LEVELS))
$(addprefix metrics-final-,$(LEVELS)): metrics-final-%:
	LEVEL=$* ODB=$(BUILD)/$*/final.odb SLVT_MAX_PCT=$(SLVT_MAX_PCT) UTIL_MIN_PCT=0 UTIL_MAX_PCT=100 \
	    $(OPENROAD) -no_init -exit $(LDEC_ROOT)/scripts/cell_metrics.tcl

# ----------------------------------------------------------------------------
# Flat timing and clock metrics of the routed levels
# ----------------------------------------------------------------------------

STA ?= sta

.PHONY: flat-timing clock-metrics $(addprefix clock-metrics-,$(LEVELS)) clock-metrics-flat
flat-timing:
	REPORT=$(LDEC_ROOT)/runs/flat_timing_$(CLK_PERIOD).rpt $(STA) -no_init -exit $(LDEC_ROOT)/scripts/flat_timing.tcl

clock-metrics: $(addprefix clock-metrics-,$(LEVELS)) clock-metrics-flat
$(addprefix clock-metrics-,$(LEVELS)): clock-metrics-%:
	QT_QPA_PLATFORM=offscreen LEVEL=$* REPORT=$(LDEC_ROOT)/runs/clock_metrics_$*.rpt \
	    $(OPENROAD) -no_init -exit $(LDEC_ROOT)/scripts/clock_metrics.tcl
clock-metrics-flat:
	LEVEL=flat REPORT=$(LDEC_ROOT)/runs/clock_metrics_flat.rpt $(STA) -no_init -exit $(LDEC_ROOT)/scripts/clock_metrics.tcl

# ----------------------------------------------------------------------------
# Supply sources of the top (generated, committed)
# ----------------------------------------------------------------------------

.PHONY: power-sources
power-sources: pdn-ldec_top
	ODB=$(BUILD)/ldec_top/pdn.odb OUT=$(LDEC_ROOT)/signoff/ldec_top.power.toml \
	    $(OPENROAD) -no_init -exit $(LDEC_ROOT)/scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each level is built to GDS and judged by signoff, whose figures go to
# runs/signoff.csv, then measured by the project's own scripts. The top's
# levels check reads the partitions' runs, so they go first. A failing check
# does not stop the scripts; the target fails at the end.
.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff: signoff-ldec_top signoff-b0
signoff-ldec_top: signoff-ldec_lane signoff-ldec_recon
$(addprefix signoff-,$(LEVELS)): signoff-%: gds-% abstract-%
	rc=0; \
	signoff run signoff/$*.toml -j $(NUM_CORES) --record || rc=1; \
	$(MAKE) --no-print-directory scan-check-$* metrics-final-$* clock-metrics-$* \
	    $(if $(filter ldec_top,$*),flat-timing clock-metrics-flat) || rc=1; \
	exit $$rc

# ----------------------------------------------------------------------------
# Layout pictures for runs/ (small copies of each level's placed and final
# pictures, which the place and finish stages draw)
# ----------------------------------------------------------------------------

.PHONY: pictures
pictures:
	convert $(BUILD)/ldec_lane/ldec_lane.png -resize 500x -colors 64 runs/ldec_lane_place.png
	convert $(BUILD)/ldec_recon/ldec_recon.png -resize x400 -colors 64 runs/ldec_recon_place.png
	convert $(BUILD)/ldec_top/ldec_top.png -resize 800x -colors 32 runs/ldec_top_place.png
	convert $(BUILD)/ldec_lane/ldec_lane_final.png -resize 500x -colors 64 runs/ldec_lane_route.png
	convert $(BUILD)/ldec_recon/ldec_recon_final.png -resize x400 -colors 64 runs/ldec_recon_route.png
	convert $(BUILD)/ldec_top/ldec_top_final.png -resize 800x -colors 32 runs/ldec_top_route.png

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

PYTHON ?= /usr/bin/python3

.PHONY: model cases reset-x bench ci equiv-east
model:
	$(PYTHON) model/ldec_model.py --self-test
	$(PYTHON) model/ldec_model.py tests/cases/base tests/cases/overflow tests/cases/table

cases:
	$(PYTHON) tests/cases/generate.py

reset-x:
	scripts/reset_x_check.sh rtl $(BUILD)/reset_x

bench:
	signoff run signoff/ldec_top.toml --only design,bench --out $(BUILD)/signoff/bench

# Proof that the east symbol register at the top gives the unit what its own
# input register gave; two bad copies must fail
equiv-east:
	mkdir -p $(BUILD)/equiv && cd tests/equiv && \
	    sby -f --prefix $(BUILD)/equiv/east_symbol_register east_symbol_register.sby

# The checks of every landing (the README's test command)
ci:
	scripts/ci.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include scripts/handoff.mk

# ----------------------------------------------------------------------------
# B0 speed bin (1.12 GHz) by ECO rounds on the routed A0 databases
# ----------------------------------------------------------------------------

include eco/eco.mk
