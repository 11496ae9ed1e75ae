# ============================================================================
#  Makefile    Build of vrd from RTL to a trial clock tree
# ============================================================================

include tools/flow.mk

THREADS   := 8
PARAMS    := TILES_PER_CYCLE=4
LOGIC_VTS := LVT RVT
PLATFORM  := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

TECH  := build/tech
BUILD := build/vrd
STAMP := build/stamps
LOGS  := $(BUILD)/logs
SDC   := flow/constraints/flow.sdc

export VRD_TECH    := $(TECH)
export VRD_BUILD   := $(BUILD)
export VRD_SDC     := $(SDC)
export VRD_THREADS := $(THREADS)
export VRD_NETLIST := $(BUILD)/synth/vrd.v

CONSTRAINTS := $(sort $(wildcard flow/constraints/*.sdc))
SCRIPTS     := flow/settings.tcl flow/scripts/common.tcl tools/flow.mk

.PHONY: all tech synth floorplan tapcell grid scan-swap place scan-stitch \
        detail-place cts flow ci-flow check equivalence versions clean FORCE
.DELETE_ON_ERROR:

all: flow

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,NAME,FILES,WORDS): STAMP/NAME.md5 changes only when the
# content of FILES or the WORDS change, whatever the files' dates.
define stamp
$(STAMP)/$(1).md5: $(filter $(BUILD)/% $(TECH)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; md5sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
#  Technology
# ----------------------------------------------------------------------------

$(eval $(call stamp,tech,flow/tech/make_tech.tcl $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules,$(PLATFORM) $(LOGIC_VTS)))

$(TECH)/tech.tcl: $(STAMP)/tech.md5
	tclsh flow/tech/make_tech.tcl $(PLATFORM) $(TECH) $(LOGIC_VTS)

$(TECH)/rc.tcl: $(TECH)/tech.tcl

tech: $(TECH)/tech.tcl

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(TECH)/tech.tcl $(TECH)/rc.tcl,$(PARAMS) $(THREADS) $(RTL_FILES)))

$(BUILD)/synth/vrd.v: $(STAMP)/synth.md5
	@mkdir -p $(LOGS) $(BUILD)/slack
	$(call run_synthesis,$(TECH),$(SDC),$(BUILD)/synth,$(RTL_FILES)) > $(LOGS)/1_synth.log 2>&1
	cp $(BUILD)/synth/slack.tsv $(BUILD)/slack/1_synth.tsv

synth: $(BUILD)/synth/vrd.v

# ----------------------------------------------------------------------------
#  Layout stages
# ----------------------------------------------------------------------------

# $(call layout_stage,TARGET,ODB,SCRIPT,INPUTS)
define layout_stage
$$(eval $$(call stamp,$(2),flow/scripts/$(3).tcl $(SCRIPTS) $(CONSTRAINTS) $(TECH)/tech.tcl $(TECH)/rc.tcl $(4),$(THREADS)))

$(BUILD)/$(2).odb: $(STAMP)/$(2).md5
	@mkdir -p $(LOGS)
	$$(call run_layout,flow/scripts/$(3).tcl) > $(LOGS)/$(2).log 2>&1

$(1): $(BUILD)/$(2).odb
endef

$(eval $(call layout_stage,floorplan,2_floorplan,floorplan,$(BUILD)/synth/vrd.v))
$(eval $(call layout_stage,tapcell,3_tapcell,tapcell,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,grid,4_grid,grid,$(BUILD)/3_tapcell.odb))
$(eval $(call layout_stage,scan-swap,5_scan_swap,scan_swap,$(BUILD)/4_grid.odb))
$(eval $(call layout_stage,place,6_place,global_place,$(BUILD)/5_scan_swap.odb))
$(eval $(call layout_stage,scan-stitch,7_scan_stitch,scan_stitch,$(BUILD)/6_place.odb))
$(eval $(call layout_stage,detail-place,8_detail_place,detail_place,$(BUILD)/7_scan_stitch.odb))
$(eval $(call layout_stage,cts,9_cts,cts,$(BUILD)/8_detail_place.odb))

flow: cts check

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

# $(call ci_check,MODE): the flow's constraints get every check, the
# sign-off modes only the check for queries that match nothing
define ci_check
$$(eval $$(call stamp,ci_checks_$(1),flow/checks/ci_checks.tcl $(SCRIPTS) $(CONSTRAINTS) $(BUILD)/7_scan_stitch.odb,$(THREADS)))

$(BUILD)/reports/ci_checks.$(1).txt: $(STAMP)/ci_checks_$(1).md5
	@mkdir -p $(LOGS)
	VRD_STAGE=7_scan_stitch VRD_SDC=flow/constraints/$(1).sdc $$(call run_layout,flow/checks/ci_checks.tcl) > $(LOGS)/ci_checks.$(1).log 2>&1
endef

$(foreach mode,flow func shift,$(eval $(call ci_check,$(mode))))
CI_CHECKS := $(foreach mode,flow func shift,$(BUILD)/reports/ci_checks.$(mode).txt)

$(eval $(call stamp,targets,flow/checks/check_targets.tcl $(SCRIPTS) $(BUILD)/8_detail_place.odb,$(THREADS)))

$(BUILD)/reports/targets.txt: $(STAMP)/targets.md5
	@mkdir -p $(LOGS)
	VRD_STAGE=8_detail_place $(call run_layout,flow/checks/check_targets.tcl) > $(LOGS)/targets.log 2>&1

$(eval $(call stamp,equivalence,tools/equivalence.sh $(RTL_FILES) $(BUILD)/7_scan_stitch.odb $(BUILD)/synth/vrd.v $(TECH)/tech.tcl,$(PARAMS) $(RTL_FILES)))

$(BUILD)/equivalence/passed: $(STAMP)/equivalence.md5
	@mkdir -p $(LOGS)
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/7_scan_stitch.v,$(BUILD)/synth/stages) > $(LOGS)/equivalence.log 2>&1
	touch $@

check: $(BUILD)/reports/targets.txt
equivalence: $(BUILD)/equivalence/passed

ci-flow: $(CI_CHECKS) $(BUILD)/reports/targets.txt $(BUILD)/equivalence/passed

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) $(TECH) $(STAMP)

FORCE:
