# ============================================================================
#  Makefile    Build of vrd from RTL to a routed, extracted block
# ============================================================================

include tools/flow.mk
include tools/eco.mk

THREADS   := 8
PARAMS    := TILES_PER_CYCLE=4
LOGIC_VTS := LVT RVT
# The installed flow, where the environment does not name it
FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Speed grade: vrd (1.05 GHz) or vrd_1200 (1.2 GHz). Each builds in a
# folder of its own from the same RTL, scripts and settings; the grade's
# file under flow/grades holds its stage margins and setup goal, and the
# constraints take its period from VRD_GRADE.
GRADES := vrd vrd_1200
GRADE  ?= vrd
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not '$(GRADE)')
endif
GRADE_SETTINGS := flow/grades/$(GRADE).tcl

TECH  := build/tech
BUILD := build/$(GRADE)
STAMP := build/stamps/$(GRADE)
LOGS  := $(BUILD)/logs
SDC   := flow/constraints/flow.sdc

export VRD_GRADE   := $(GRADE)
export VRD_TECH    := $(TECH)
export VRD_BUILD   := $(BUILD)
export VRD_SDC     := $(SDC)
export VRD_THREADS := $(THREADS)
export VRD_NETLIST := $(BUILD)/synth/vrd.v

# Open tools: OpenRCX extraction, pictures and the hand-off constraints in
# OpenROAD, GDS in KLayout
run_extraction  = openroad -no_init -exit $(1)
run_open_timing = openroad -no_init -exit $(1)
run_picture     = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1)
run_klayout     = klayout -zz -r $(1) $(2)

CONSTRAINTS := $(sort $(wildcard flow/constraints/*.sdc))
SCRIPTS     := flow/settings.tcl $(GRADE_SETTINGS) flow/scripts/common.tcl tools/flow.mk

.PHONY: all tech synth floorplan tapcell grid scan-swap place scan-stitch \
        detail-place cts groute route extract correlation eco final handoff \
        handoff-check handoff-fault flow ci-flow check equivalence equivalence-final \
        capture-timing worst-paths routed-targets versions clean FORCE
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
	@{ echo '$(3)'; md5sum $(2); } > $$@.$(GRADE).new
	@if cmp -s $$@.$(GRADE).new $$@; then rm -f $$@.$(GRADE).new; else mv $$@.$(GRADE).new $$@; fi
endef

# ----------------------------------------------------------------------------
#  Technology
# ----------------------------------------------------------------------------

# The technology serves both grades, so its stamp lies beside theirs
$(eval $(call stamp,../tech,flow/tech/make_tech.tcl $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules,$(PLATFORM) $(LOGIC_VTS)))

$(TECH)/tech.tcl: $(STAMP)/../tech.md5
	tclsh flow/tech/make_tech.tcl $(PLATFORM) $(TECH) $(LOGIC_VTS)

$(TECH)/rc.tcl: $(TECH)/tech.tcl

tech: $(TECH)/tech.tcl

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(GRADE_SETTINGS) $(CONSTRAINTS) $(TECH)/tech.tcl $(TECH)/rc.tcl,$(PARAMS) $(THREADS) $(RTL_FILES)))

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
$$(eval $$(call stamp,$(2),flow/scripts/$(3).tcl $(SCRIPTS) $(CONSTRAINTS) $(TECH)/tech.tcl $(TECH)/rc.tcl $(4),$(THREADS) $(PLACE_SEED)))

$(BUILD)/$(2).odb: $(STAMP)/$(2).md5
	@mkdir -p $(LOGS)
	$$(call run_layout,flow/scripts/$(3).tcl) > $(LOGS)/$(2).log 2>&1

$(1): $(BUILD)/$(2).odb
endef

$(eval $(call layout_stage,floorplan,2_floorplan,floorplan,$(BUILD)/synth/vrd.v flow/scripts/spares.tcl))
$(eval $(call layout_stage,tapcell,3_tapcell,tapcell,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,grid,4_grid,grid,$(BUILD)/3_tapcell.odb))
$(eval $(call layout_stage,scan-swap,5_scan_swap,scan_swap,$(BUILD)/4_grid.odb))
$(eval $(call layout_stage,place,6_place,global_place,$(BUILD)/5_scan_swap.odb flow/scripts/spares.tcl))
$(eval $(call layout_stage,scan-stitch,7_scan_stitch,scan_stitch,$(BUILD)/6_place.odb))
$(eval $(call layout_stage,detail-place,8_detail_place,detail_place,$(BUILD)/7_scan_stitch.odb))
$(eval $(call layout_stage,cts,9_cts,cts,$(BUILD)/8_detail_place.odb))

$(eval $(call layout_stage,groute,10_groute,global_route,$(BUILD)/9_cts.odb))
$(eval $(call layout_stage,route,11_route,detail_route,$(BUILD)/10_groute.odb))

# DEFs that a stage's recipe writes beside its database
$(foreach stage,6_place 7_scan_stitch 8_detail_place 9_cts 10_groute 11_route 13_eco,$(eval $(BUILD)/$(stage).def: $(BUILD)/$(stage).odb))
$(BUILD)/13_eco.v: $(BUILD)/13_eco.odb

# ----------------------------------------------------------------------------
#  Extraction and correlation
# ----------------------------------------------------------------------------

# $(call extraction,STAGE): OpenRCX parasitics of a routed stage, one SPEF a
# corner, and the timing of the stage on them into slack/TABLE.tsv
define extraction
$$(eval $$(call stamp,$(1)_spef,flow/scripts/extract.tcl $(SCRIPTS) $(TECH)/tech.tcl $(TECH)/rc.tcl $(BUILD)/$(1).def,))

$(BUILD)/spef/$(1).SS.spef: $(STAMP)/$(1)_spef.md5
	@mkdir -p $(LOGS)
	VRD_STAGE=$(1) $$(call run_extraction,flow/scripts/extract.tcl) > $(LOGS)/$(1).extract.log 2>&1

$(BUILD)/spef/$(1).FF.spef: $(BUILD)/spef/$(1).SS.spef

$$(eval $$(call stamp,$(2)_timing,flow/scripts/extracted_timing.tcl $(SCRIPTS) $(CONSTRAINTS) $(TECH)/tech.tcl $(TECH)/rc.tcl $(BUILD)/$(1).odb $(BUILD)/spef/$(1).SS.spef $(BUILD)/spef/$(1).FF.spef,$(THREADS)))

$(BUILD)/slack/$(2).tsv: $(STAMP)/$(2)_timing.md5
	VRD_STAGE=$(1) VRD_TABLE=$(2) $$(call run_layout,flow/scripts/extracted_timing.tcl) > $(LOGS)/$(2).log 2>&1
endef

$(eval $(call extraction,11_route,12_extracted))
$(eval $(call extraction,13_eco,13_eco_extracted))

CORRELATED := 1_synth 2_floorplan 6_place 8_detail_place 9_cts 10_groute 11_route
CORRELATION = python3 flow/checks/correlation.py --slack-dir $(BUILD)/slack --stages $(CORRELATED) \
              --settings $(GRADE_SETTINGS) --report $(BUILD)/reports/correlation.txt --margins $(BUILD)/reports/margins.rst

# Stage slack against the final block's extraction, and the margin test
# against the written margins. The report stays when the check fails; only a
# pass leaves the mark.
$(eval $(call stamp,correlation,flow/checks/correlation.py $(GRADE_SETTINGS) $(BUILD)/slack/12_extracted.tsv $(BUILD)/slack/13_eco_extracted.tsv $(foreach stage,$(CORRELATED),$(BUILD)/slack/$(stage).tsv),$(CORRELATED)))

$(BUILD)/reports/correlation.passed: $(STAMP)/correlation.md5
	@rm -f $@ $(@D)/margins.passed
	$(CORRELATION) || { status=$$?; [ $$status -eq 3 ] && touch $(@D)/margins.passed; exit $$status; }
	touch $@ $(@D)/margins.passed

# The margin test alone: its mark stays where the estimate missed its
# limits but no endpoint missed its margin
$(BUILD)/reports/margins.passed: $(STAMP)/correlation.md5
	-@$(MAKE) --no-print-directory $(BUILD)/reports/correlation.passed
	@test -f $@ || { echo "FAIL margins, see $(BUILD)/reports/correlation.txt"; exit 1; }

$(foreach stage,$(CORRELATED),$(eval $(BUILD)/slack/$(stage).tsv: $(if $(filter 1_synth,$(stage)),$(BUILD)/synth/vrd.v,$(BUILD)/$(stage).odb)))

# Nets of the 1,000 worst extracted paths, global-route estimate against
# extraction, for the run records
NET_ERROR := $(BUILD)/reports/net_error
.PHONY: net-error
net-error: $(BUILD)/slack/12_extracted.tsv $(TECH)/tech.mk
	@mkdir -p $(NET_ERROR)
	sort -k2,2g $(BUILD)/slack/12_extracted.tsv | head -n 1000 | cut -f1 > $(NET_ERROR)/ends.txt
	VRD_STAGE=11_route VRD_ENDS=$(NET_ERROR)/ends.txt VRD_OUT=$(NET_ERROR) \
	    $(call run_layout,flow/checks/net_error.tcl) > $(LOGS)/net_error.log 2>&1
	python3 flow/checks/net_error.py --dir $(NET_ERROR) --extracted-spef $(BUILD)/spef/11_route.SS.spef \
	    --tech-mk $(TECH)/tech.mk --report $(BUILD)/reports/net_error.txt --tsv $(BUILD)/reports/net_error.tsv

# Wire capacitance of ruled and plain nets: the global-route estimate with
# the routing rules credited and lifted, against extraction (plan, section
# 9.3)
RULED_CAP := $(BUILD)/reports/ruled_cap
.PHONY: ruled-cap
ruled-cap: $(BUILD)/10_groute.odb $(BUILD)/spef/11_route.SS.spef $(TECH)/tech.tcl
	@mkdir -p $(RULED_CAP) $(LOGS)
	VRD_OUT=$(RULED_CAP) $(call run_layout,flow/checks/ruled_cap.tcl) > $(LOGS)/ruled_cap.log 2>&1
	python3 flow/checks/ruled_cap.py --report $(BUILD)/reports/ruled_cap.txt \
	    $(GRADE)=$(RULED_CAP):$(BUILD)/spef/11_route.SS.spef

# Power of the spare cells at the typical corner, against the block's
# leakage (the block's total power is the sign-off run's)
.PHONY: spare-power
spare-power: $(BUILD)/reports/spare_power.txt
$(BUILD)/reports/spare_power.txt: $(BUILD)/13_eco.odb flow/checks/spare_power.tcl $(SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	VRD_STAGE=13_eco VRD_REPORT=$@.new $(call run_layout,flow/checks/spare_power.tcl) > $(LOGS)/spare_power.log 2>&1
	mv $@.new $@

# Ruled nets that the detailed router moved down to M2 and M3, and their
# error, from every net of the net-error tables
.PHONY: ruled-moves
ruled-moves: net-error ruled-cap
	python3 flow/checks/net_error.py --dir $(NET_ERROR) --extracted-spef $(BUILD)/spef/11_route.SS.spef \
	    --tech-mk $(TECH)/tech.mk --top 1000000 --report $(BUILD)/reports/net_error_all.txt --tsv $(BUILD)/reports/net_error_all.tsv
	python3 flow/checks/ruled_moves.py --net-error $(BUILD)/reports/net_error_all.tsv --nets $(RULED_CAP)/nets.tsv \
	    > $(BUILD)/reports/ruled_moves.txt
	cat $(BUILD)/reports/ruled_moves.txt

# The same test on the tables at hand, with nothing rebuilt
.PHONY: margin-test
margin-test:
	$(CORRELATION)

extract: $(BUILD)/slack/12_extracted.tsv $(BUILD)/slack/13_eco_extracted.tsv
correlation: $(BUILD)/reports/correlation.passed

# ----------------------------------------------------------------------------
#  ECO, GDS and the final block
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,eco,13_eco,eco,$(BUILD)/11_route.odb $(BUILD)/spef/11_route.SS.spef $(BUILD)/spef/11_route.FF.spef))

# $(call gds,STAGE): the stage's DEF streamed with the kit's cells
define gds
$$(eval $$(call stamp,$(1)_gds,flow/scripts/merge_gds.py $(TECH)/tech.mk $(BUILD)/$(1).def,))

$(BUILD)/$(1).gds: $(STAMP)/$(1)_gds.md5
	$$(call run_klayout,flow/scripts/merge_gds.py,-rd def_file=$(BUILD)/$(1).def -rd gds_file=$$@ -rd tech_mk=$(TECH)/tech.mk -rd top=vrd) > $(LOGS)/$(1).gds.log 2>&1
endef

$(eval $(call gds,11_route))
$(eval $(call gds,13_eco))
$(TECH)/tech.mk: $(TECH)/tech.tcl

FINAL := $(BUILD)/final
FINAL_FILES := $(addprefix $(FINAL)/vrd.,odb def v gds SS.spef FF.spef)

$(FINAL)/vrd.odb: $(BUILD)/13_eco.odb
$(FINAL)/vrd.def: $(BUILD)/13_eco.def
$(FINAL)/vrd.v:   $(BUILD)/13_eco.v
$(FINAL)/vrd.gds: $(BUILD)/13_eco.gds
$(FINAL)/vrd.SS.spef: $(BUILD)/spef/13_eco.SS.spef
$(FINAL)/vrd.FF.spef: $(BUILD)/spef/13_eco.FF.spef
$(FINAL_FILES):
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call stamp,picture,flow/scripts/picture.tcl $(FINAL)/vrd.def,))

$(FINAL)/vrd.png: $(STAMP)/picture.md5
	VRD_DEF=$(FINAL)/vrd.def VRD_PICTURE=$@ $(call run_picture,flow/scripts/picture.tcl) > $(LOGS)/picture.log 2>&1

eco: $(BUILD)/13_eco.gds $(BUILD)/slack/13_eco_extracted.tsv
final: $(FINAL_FILES) $(FINAL)/vrd.png

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff
CORNERS := SS TT FF
MODES   := func shift

$(eval $(call stamp,handoff_lef,flow/scripts/handoff.tcl $(SCRIPTS) $(FINAL)/vrd.odb,$(THREADS)))

$(HANDOFF)/vrd.lef: $(STAMP)/handoff_lef.md5
	@mkdir -p $(@D) $(LOGS)
	VRD_HANDOFF=$(HANDOFF) $(call run_layout,flow/scripts/handoff.tcl) > $(LOGS)/handoff.log 2>&1

# The kit's extraction rules hold one model, so TT takes the extraction
# that SS and FF hold
$(HANDOFF)/vrd.gds:     $(FINAL)/vrd.gds
$(HANDOFF)/vrd.v:       $(FINAL)/vrd.v
$(HANDOFF)/vrd.SS.spef: $(FINAL)/vrd.SS.spef
$(HANDOFF)/vrd.TT.spef: $(FINAL)/vrd.SS.spef
$(HANDOFF)/vrd.FF.spef: $(FINAL)/vrd.FF.spef
$(HANDOFF)/tech/tech.tcl:     $(TECH)/tech.tcl
$(HANDOFF)/tech/rc.tcl:       $(TECH)/rc.tcl
$(HANDOFF)/tech/dont_use.txt: $(TECH)/dont_use.txt
HANDOFF_COPIES := $(addprefix $(HANDOFF)/,vrd.gds vrd.v $(foreach corner,$(CORNERS),vrd.$(corner).spef) \
                  tech/tech.tcl tech/rc.tcl tech/dont_use.txt)
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# The margins are handed off only once no endpoint has missed its margin
$(HANDOFF)/margins.rst: $(BUILD)/reports/margins.passed
	@mkdir -p $(@D)
	cp $(BUILD)/reports/margins.rst $@

# $(call timing_view,CORNER): Liberty of the block, in a session of its own
# with the corner's libraries and parasitics
define timing_view
$$(eval $$(call stamp,handoff_$(1),flow/scripts/timing_view.tcl $(SCRIPTS) $(CONSTRAINTS) $(FINAL)/vrd.odb $(HANDOFF)/vrd.$(1).spef,$(THREADS)))

$(HANDOFF)/vrd_$(1).lib: $(STAMP)/handoff_$(1).md5
	@mkdir -p $$(@D)
	VRD_HANDOFF=$(HANDOFF) VRD_CORNER=$(1) $$(call run_layout,flow/scripts/timing_view.tcl) > $(LOGS)/handoff_$(1).log 2>&1
endef

$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(corner))))

# $(call mode_constraints,MODE): the mode's constraints with every port
# budget resolved, read in the open timer on the final block with the
# parasitics of every corner
define mode_constraints
$$(eval $$(call stamp,handoff_$(1),flow/scripts/handoff_sdc.tcl $(SCRIPTS) $(CONSTRAINTS) $(FINAL)/vrd.def $(foreach corner,$(CORNERS),$(HANDOFF)/vrd.$(corner).spef),$(THREADS)))

$(HANDOFF)/vrd_$(1).sdc: $(STAMP)/handoff_$(1).md5
	@mkdir -p $$(@D)
	VRD_HANDOFF=$(HANDOFF) VRD_MODE=$(1) $$(call run_open_timing,flow/scripts/handoff_sdc.tcl) > $(LOGS)/handoff_$(1).log 2>&1
endef

$(foreach mode,$(MODES),$(eval $(call mode_constraints,$(mode))))

$(HANDOFF)/tech/cells.tcl: flow/scripts/handoff_cells.tcl $(TECH)/tech.tcl flow/settings.tcl $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	tclsh flow/scripts/handoff_cells.tcl $(TECH)/tech.tcl flow/settings.tcl $@

HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF)/margins.rst $(HANDOFF)/vrd.lef $(HANDOFF)/tech/cells.tcl \
                 $(foreach corner,$(CORNERS),$(HANDOFF)/vrd_$(corner).lib) \
                 $(foreach mode,$(MODES),$(HANDOFF)/vrd_$(mode).sdc)

$(HANDOFF)/MANIFEST.txt: flow/scripts/handoff_manifest.tcl $(HANDOFF_VIEWS)
	tclsh flow/scripts/handoff_manifest.tcl $(BUILD) $(TECH) $(HANDOFF) $(LAYOUT_TOOL)

handoff: $(HANDOFF)/MANIFEST.txt

# ----------------------------------------------------------------------------
#  Hand-off check
# ----------------------------------------------------------------------------

HANDOFF_CHECK := python3 flow/checks/handoff_check.py --tech-mk $(TECH)/tech.mk \
                 --constraints flow/constraints --threads $(THREADS)

# The views read and timed in the open tools, as the top reads them. The
# report stays when the check fails; only a pass leaves the mark.
$(eval $(call stamp,handoff_check,$(sort $(wildcard flow/checks/handoff_*)) $(CONSTRAINTS) $(TECH)/tech.mk $(HANDOFF)/MANIFEST.txt,$(THREADS)))

$(BUILD)/reports/handoff_check.passed: $(STAMP)/handoff_check.md5
	@mkdir -p $(@D)
	$(HANDOFF_CHECK) --handoff $(HANDOFF) --work $(BUILD)/handoff_check --report $(@D)/handoff_check.txt
	touch $@

handoff-check: $(BUILD)/reports/handoff_check.passed

# The planted fault: a copy of the views with one Liberty arc too loose,
# which the check must fail on
handoff-fault: $(HANDOFF)/MANIFEST.txt
	python3 tests/faults/liberty_arc.py $(HANDOFF) $(BUILD)/handoff_fault $(BUILD)/reports/handoff_fault.txt -- \
	    $(HANDOFF_CHECK) --work $(BUILD)/handoff_fault_check --corners SS --only views

flow: final correlation check cell-count spare-check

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

# Cells by class at every stage, from the stages' layouts and the lists of
# cells that each step added
COUNTED := $(foreach stage,6_place 7_scan_stitch 8_detail_place 9_cts 10_groute 11_route 13_eco,$(BUILD)/$(stage).def)
$(eval $(call stamp,cell_count,flow/checks/cell_count.py $(TECH)/tech.mk $(BUILD)/synth/vrd.v $(COUNTED),))

$(BUILD)/reports/cell_count.txt: $(STAMP)/cell_count.md5
	@mkdir -p $(@D)
	python3 flow/checks/cell_count.py --build $(BUILD) --tech-mk $(TECH)/tech.mk --report $@

.PHONY: cell-count
cell-count: $(BUILD)/reports/cell_count.txt

# $(call equivalence,NAME,NETLIST): the netlist against the RTL, outputs
# with registers free and every register paired by name
# After a metal ECO, the spares that its patch bound, which the
# equivalence keeps
SPARES_USED ?=
export VRD_SPARES_USED := $(SPARES_USED)
EQUIVALENCE_INPUTS := tools/equivalence.sh tools/equivalence_report.py tools/spare_cells.py $(RTL_FILES) $(BUILD)/synth/vrd.v $(BUILD)/synth/words.v $(TECH)/tech.tcl $(SPARES_USED)

define equivalence
$$(eval $$(call stamp,$(1),$(EQUIVALENCE_INPUTS) $(2),$(PARAMS) $(RTL_FILES)))

$(BUILD)/$(1)/passed: $(STAMP)/$(1).md5
	@mkdir -p $(LOGS)
	@rm -f $$@
	$$(call run_equivalence,$(BUILD)/$(1),$(2),$(BUILD)/synth/stages) > $(LOGS)/$(1).log 2>&1
	touch $$@
endef

$(BUILD)/synth/words.v: $(BUILD)/synth/vrd.v
$(BUILD)/7_scan_stitch.v: $(BUILD)/7_scan_stitch.odb

$(eval $(call equivalence,equivalence,$(BUILD)/7_scan_stitch.v))
$(eval $(call equivalence,equivalence_final,$(FINAL)/vrd.v))

check: $(BUILD)/reports/targets.txt

# Spare groups and revision ties against the floorplan, once the tree is
# built and on the final block. The report stays when the check fails;
# only a pass leaves the mark.
define spare_check
$$(eval $$(call stamp,spares_$(1),flow/checks/spares.tcl flow/scripts/spares.tcl $(SCRIPTS) $(BUILD)/$(1).odb,))

$(BUILD)/reports/spares.$(1).passed: $(STAMP)/spares_$(1).md5
	@mkdir -p $(LOGS) $$(@D)
	@rm -f $$@
	VRD_STAGE=$(1) $$(call run_layout,flow/checks/spares.tcl) > $(LOGS)/spares.$(1).log 2>&1
	touch $$@
endef

$(foreach stage,9_cts 13_eco,$(eval $(call spare_check,$(stage))))

.PHONY: spare-check spare-check-fault
spare-check: $(BUILD)/reports/spares.9_cts.passed $(BUILD)/reports/spares.13_eco.passed

# The planted faults: a copy of the tree stage without the east channel's
# groups, with bit 1 of the revision read from bit 0's tie and with a tie
# net named as its tie cell, which the check must fail on, naming all three
SPARE_FAULT := $(BUILD)/spare_fault
spare-check-fault: $(BUILD)/9_cts.odb
	@mkdir -p $(SPARE_FAULT) $(LOGS)
	VRD_FAULT_ODB=$(SPARE_FAULT)/9_cts.odb $(call run_layout,tests/faults/spare_groups.tcl) > $(LOGS)/spare_fault.log 2>&1
	@if VRD_STAGE=9_cts VRD_ODB=$(SPARE_FAULT)/9_cts.odb VRD_REPORT=$(SPARE_FAULT)/spares.txt \
	    $(call run_layout,flow/checks/spares.tcl) > $(LOGS)/spare_fault_check.log 2>&1; then \
	  echo "FAIL spare check passed on the planted faults"; exit 1; fi
	@grep -E '^FAIL region east ' $(SPARE_FAULT)/spares.txt
	@grep -E '^FAIL revision ' $(SPARE_FAULT)/spares.txt
	@grep -E '^FAIL names .*spare_west_0_tie' $(SPARE_FAULT)/spares.txt
	@echo "spare check failed on all three planted faults, as it must"
equivalence: $(BUILD)/equivalence/passed
equivalence-final: $(BUILD)/equivalence_final/passed

# Scan capture clocks both domains from clk, with the crossings timed as
# ordinary paths. The report stays when the check fails; only a pass leaves
# the mark.
$(eval $(call stamp,capture_timing,flow/checks/capture_timing.tcl flow/checks/path_summary.tcl flow/constraints/capture.sdc $(SCRIPTS) $(CONSTRAINTS) $(TECH)/tech.tcl $(TECH)/rc.tcl $(FINAL)/vrd.odb $(FINAL)/vrd.SS.spef $(FINAL)/vrd.FF.spef,$(THREADS)))

$(BUILD)/reports/capture_timing.passed: $(STAMP)/capture_timing.md5
	@mkdir -p $(LOGS) $(@D)
	VRD_SDC=flow/constraints/capture.sdc $(call run_layout,flow/checks/capture_timing.tcl) > $(LOGS)/capture_timing.log 2>&1
	touch $@

capture-timing: $(BUILD)/reports/capture_timing.passed

# Worst setup and hold paths of each sign-off mode, for the run records
WORST_PATHS := $(foreach mode,func shift,$(BUILD)/reports/worst_paths.$(mode).txt)
$(foreach mode,func shift,$(eval $(call stamp,worst_paths_$(mode),flow/checks/worst_paths.tcl flow/checks/path_summary.tcl $(SCRIPTS) $(CONSTRAINTS) $(TECH)/tech.tcl $(TECH)/rc.tcl $(FINAL)/vrd.odb $(FINAL)/vrd.SS.spef $(FINAL)/vrd.FF.spef,$(THREADS))))

$(BUILD)/reports/worst_paths.%.txt: $(STAMP)/worst_paths_%.md5
	@mkdir -p $(LOGS) $(@D)
	VRD_MODE=$* VRD_SDC=flow/constraints/$*.sdc $(call run_layout,flow/checks/worst_paths.tcl) > $(LOGS)/worst_paths.$*.log 2>&1

worst-paths: $(WORST_PATHS)

# Vt mix, insertion and skew of the routed block on its extracted parasitics
$(eval $(call stamp,routed_targets,flow/checks/routed_targets.tcl $(SCRIPTS) $(CONSTRAINTS) $(TECH)/tech.tcl $(TECH)/rc.tcl $(FINAL)/vrd.odb $(FINAL)/vrd.SS.spef,$(THREADS)))

$(BUILD)/reports/routed_targets.passed: $(STAMP)/routed_targets.md5
	@mkdir -p $(LOGS) $(@D)
	VRD_STAGE=final/vrd VRD_SPEF=$(FINAL)/vrd.SS.spef $(call run_layout,flow/checks/routed_targets.tcl) > $(LOGS)/routed_targets.log 2>&1
	touch $@

routed-targets: $(BUILD)/reports/routed_targets.passed

ci-flow: $(CI_CHECKS) $(BUILD)/reports/targets.txt $(BUILD)/equivalence/passed

# ----------------------------------------------------------------------------
#  Own checks on the build as it stands
# ----------------------------------------------------------------------------

# Each reruns one own check and prints its verdict lines. Make takes the
# checked stages as they are (-o), so that a stage damaged on purpose is
# checked rather than rebuilt. Sign-off's fault runs use these in a copy.
AS_BUILT := $(addprefix -o ,$(BUILD)/8_detail_place.odb $(FINAL)/vrd.odb $(FINAL)/vrd.SS.spef $(FINAL)/vrd.FF.spef)

# $(call recheck,TARGET,MARK,LOG,LINES): only the mark of a pass succeeds
define recheck
	@rm -f $(2) $(3)
	@$(MAKE) --no-print-directory -s $(AS_BUILT) $(1) || true
	@grep -E '$(4)' $(3) || tail -n 5 $(3)
	@test -f $(2)
endef

.PHONY: recheck recheck-routed-targets recheck-capture-timing plant-fault

recheck:
	$(call recheck,check,$(BUILD)/reports/targets.txt,$(LOGS)/targets.log,^(PASS|FAIL) )

recheck-routed-targets:
	$(call recheck,routed-targets,$(BUILD)/reports/routed_targets.passed,$(LOGS)/routed_targets.log,^(PASS|FAIL) |^Error)

recheck-capture-timing:
	$(call recheck,capture-timing,$(BUILD)/reports/capture_timing.passed,$(LOGS)/capture_timing.log,^(PASS|FAIL) |^capture timing)

# Runs a layout script of tests/faults, which damages the build it finds.
# Sign-off's fault runs call it only in their copy of the project.
plant-fault:
	@test -f "$(FAULT)" || { echo "FAULT must name a script of tests/faults"; exit 1; }
	@$(call run_layout,$(FAULT)) > $(LOGS)/fault.log 2>&1 || { tail -n 5 $(LOGS)/fault.log; exit 1; }
	@grep -E '^fault:' $(LOGS)/fault.log

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) $(TECH) $(STAMP)

include tools/sim.mk

FORCE:

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------

# Each grade's own checks first, then the sign-off command on the same
# build; SIGNOFF_ARGS (--record renews the grade's rows of runs/signoff.csv)
# goes to the command. The sign-off runs even where an own check failed, and
# the grade's target then ends with failure after it, naming the checks.
SIGNOFF_ARGS ?=
OWN_CHECKS := final check cell-count spare-check spare-power $(BUILD)/reports/correlation.passed handoff handoff-check routed-targets \
              capture-timing worst-paths equivalence-final scan-shift sim-reset-x sim-reset-x-netlist sim-powerup

# A metal ECO of a grade: the ECO on the grade's block, its own checks,
# then the sign-off command on signoff/GRADE_metal.toml with
# METAL_SIGNOFF_ARGS. No ECO is pending, so make signoff runs none.
METAL_SIGNOFF_ARGS ?=
METAL_CHECKS := eco-layout eco-checks eco-spare-check eco-estimate
.PHONY: metal-signoff-grade
metal-signoff-grade:
	@mkdir -p $(ECO_BUILD)/reports
	@rm -f $(ECO_BUILD)/reports/own_checks.failed
	-@$(MAKE) --no-print-directory -k $(METAL_CHECKS) || touch $(ECO_BUILD)/reports/own_checks.failed
	signoff run signoff/$(GRADE)_metal.toml $(METAL_SIGNOFF_ARGS)
	@test ! -f $(ECO_BUILD)/reports/own_checks.failed || { echo "signoff: $(GRADE)_metal: an own check failed, see the lines above"; exit 1; }
# Pattern rules do not serve phony targets, so grade-final-% stays off .PHONY
.PHONY: signoff signoff-grade readme-picture
signoff-grade:
	@mkdir -p $(BUILD)/reports
	@rm -f $(BUILD)/reports/own_checks.failed
	-@$(MAKE) --no-print-directory -k $(OWN_CHECKS) || touch $(BUILD)/reports/own_checks.failed
	signoff run signoff/$(GRADE).toml $(SIGNOFF_ARGS)
	@test ! -f $(BUILD)/reports/own_checks.failed || { echo "signoff: $(GRADE): an own check failed, see the lines above"; exit 1; }

# Both grades, or those of SIGNOFF_GRADES: the technology once, the layouts
# side by side, then each grade's checks and sign-off in turn, since one
# sign-off run takes up to 36 GB. It ends with failure, after every
# sign-off run, where the global-route correlation or the margin test
# missed on a grade, naming it.
SIGNOFF_GRADES ?= $(GRADES)
grade-final-%:
	-@$(MAKE) --no-print-directory GRADE=$* final > build/$*.final.log 2>&1 || echo "signoff: the layout of $* failed, see build/$*.final.log"

signoff:
	@$(MAKE) --no-print-directory tech
	-@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_GRADES)) $(addprefix grade-final-,$(SIGNOFF_GRADES))
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || status=1; \
	done; \
	for grade in $(SIGNOFF_GRADES); do \
	  reports=build/$$grade/reports; \
	  test -f $$reports/margins.passed || { echo "signoff: $$grade: FAIL the margin test, see $$reports/correlation.txt"; status=1; }; \
	  test -f $$reports/correlation.passed || { echo "signoff: $$grade: FAIL the global-route correlation, see $$reports/correlation.txt"; status=1; }; \
	done; \
	exit $$status

# The README's picture, made small from the routed block's
readme-picture: $(FINAL)/vrd.png
	convert $< -resize 640x -strip -colors 64 runs/images/$(GRADE)_routed.png

# Sign-off's mutant check at the default draw and two more, each in a
# folder of its own
MUTANT_SEEDS := default 2 3
.PHONY: mutant-draws
mutant-draws:
	@mkdir -p build/signoff
	@set -e; for seed in $(MUTANT_SEEDS); do \
	  out=build/signoff/mutants-$$seed; \
	  signoff run signoff/vrd.toml --only design,bench,mutants -j $(THREADS) \
	    $$( [ $$seed = default ] || echo --seed $$seed ) --out $$out > $$out.log 2>&1 || { tail -n 20 $$out.log; exit 1; }; \
	  echo "draw $$seed: $$(tail -n 1 $$out.log)"; \
	done

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
#  Base layers of the release layout
# ----------------------------------------------------------------------------

# A metal-only change must rebuild release 1.6's taped-out base layers
# exactly: the die, the rows and every component's master, status, place
# and orientation, against the grade's committed digest. The DEF at hand is
# read and nothing is rebuilt. The report stays when the check fails; only
# a pass leaves the mark. A pass keeps its listing as the base's, against
# which a later failure names the lines that differ.
BASE_DIGEST  := python3 flow/checks/base_digest.py --compare flow/base/$(GRADE).digest
BASE_LISTING := $(BUILD)/reports/base_digest.base.listing
BASE_FAULT   := $(BUILD)/base_digest_fault

.PHONY: base-digest base-digest-fault

$(BUILD)/reports/base_digest.passed: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(BASE_DIGEST) --def $(FINAL)/vrd.def --listing $(@D)/base_digest.listing --base-listing $(BASE_LISTING) \
	    --report $(@D)/base_digest.txt
	mv $(@D)/base_digest.listing $(BASE_LISTING)
	touch $@

base-digest: $(BUILD)/reports/base_digest.passed

# The planted fault: a copy of the final DEF with one named logic cell moved
# by a site in its row, which the check must fail on, naming the cell
base-digest-fault: $(BUILD)/reports/base_digest.passed
	python3 tests/faults/moved_cell.py $(FINAL)/vrd.def $(BASE_FAULT) -- $(BASE_DIGEST) --base-listing $(BASE_LISTING)

# ----------------------------------------------------------------------------
#  Functional ECO on the signed-off block
# ----------------------------------------------------------------------------

# The signed-off block's sources stay as released. The patches of eco/ are
# applied to a copy, which the block's synthesis script and settings
# synthesize into a build of its own. The stages last ran for revision 3
# as a metal ECO on release 1.6 (commit 49abbf7, patches now in
# eco/revision3), and for release 1.2 (commit 3afc69f). Both changes are
# part of the RTL since, so eco/ holds no patch.
ECO_SRC     := build/eco/src
ECO_BUILD   := build/$(GRADE)_metal
ECO_STAMP   := build/stamps/$(GRADE)_metal
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_FILES) model/vrd_model_pkg.sv $(sort $(wildcard tb/*.sv tb/models/*.sv)) tb/pending design.json
ECO_RTL      = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) STAMP=$(ECO_STAMP) RTL_FILES="$(ECO_RTL)"

.PHONY: eco-source eco-synth

$(eval $(call stamp,eco_source,$(ECO_PATCHES) $(ECO_SOURCES),$(ECO_PATCHES)))

$(ECO_SRC)/design.json: $(STAMP)/eco_source.md5
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/ holds no patch, so the functional ECO has nothing to apply"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done

eco-source: $(ECO_SRC)/design.json

eco-synth: eco-source
	$(ECO_MAKE) $(ECO_BUILD)/synth/vrd.v

# Bench runs of the patched copy
ECO_SIM_MAKE = $(MAKE) --no-print-directory SIM_DIR=build/eco/sim \
               SIM_RTL="$(strip $(filter %_pkg.sv,$(ECO_RTL)) $(filter-out %_pkg.sv,$(ECO_RTL)))" \
               SIM_MODELS="$(sort $(wildcard $(ECO_SRC)/tb/models/*.sv))" \
               SIM_BENCH="$(addprefix $(ECO_SRC)/,model/vrd_model_pkg.sv tb/vrd_tb_pkg.sv tb/vrd_tb.sv)"

.PHONY: eco-sim eco-sim-verilator

eco-sim: eco-source
	$(ECO_SIM_MAKE) sim

eco-sim-verilator: eco-source
	$(ECO_SIM_MAKE) sim-verilator

# ----------------------------------------------------------------------------
#  Metal ECO on the signed-off block
# ----------------------------------------------------------------------------

# Each grade's signed-off block (build/GRADE/final) is the start. The patch
# is made of its spare cells and revision ties alone, and only the touched
# nets are routed, so every base layer and every other wire stays.
# Plan, section 14.
ifeq ($(BUILD),build/$(GRADE))

ECO_LIBS     = $(shell tclsh flow/tech/print_libs.tcl $(TECH)/tech.tcl)
ECO_UNITS    := u_ring_node u_cdc
ECO_PERIOD   := $(if $(filter vrd_1200,$(GRADE)),833,952)
ECO_REVISION = $(shell sed -n "s/.*assign revision = 8'h\([0-9a-fA-F]*\);.*/0x\1/p" $(ECO_SRC)/rtl/vrd_revision.sv)
ECO_DIR      := $(ECO_BUILD)/eco
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_REPORTS  := $(ECO_BUILD)/reports
ECO_START    := $(FINAL)/vrd.odb
# ECO_FAULT_TIE names a bound spare, or 'first', whose first input stays on
# its tie net, for the planted fault of the equivalence
ECO_FAULT_TIE ?=
ECO_TECH_ENV = VRD_TECH=$(TECH) VRD_BUILD=$(ECO_BUILD) VRD_SDC=$(SDC) VRD_THREADS=$(THREADS) VRD_GRADE=$(GRADE)

.PHONY: eco-cones eco-map eco-bind eco-patch eco-route eco-layout eco-checks

# Changed registers and their cones, against the start with its unused
# spares filtered off and the revision ties moved
$(eval $(call stamp,eco_cones,flow/scripts/eco_cones.py tools/spare_cells.py $(TECH)/tech.tcl $(FINAL)/vrd.v $(FINAL)/vrd.def \
        $(BUILD)/reports/scan_chains.tsv $(ECO_BUILD)/synth/vrd.v $(ECO_SRC)/rtl/vrd_revision.sv,$(ECO_UNITS)))
$(STAMP)/eco_cones.md5: eco-synth

$(ECO_DIR)/patch.json: $(STAMP)/eco_cones.md5 | $(BUILD)/reports/base_digest.passed
	@mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
	python3 flow/scripts/eco_cones.py --frozen $(FINAL)/vrd.v --frozen-def $(FINAL)/vrd.def --new $(ECO_BUILD)/synth/vrd.v \
	    --liberty $(ECO_LIBS) --settings flow/settings.tcl --chains $(BUILD)/reports/scan_chains.tsv \
	    --units $(ECO_UNITS) --revision $(ECO_REVISION) \
	    --work $(@D) --patch $@ --report $(ECO_REPORTS)/eco_cones.txt > $(ECO_LOGS)/eco_cones.log 2>&1 \
	    || { tail -n 3 $(ECO_LOGS)/eco_cones.log; exit 1; }

eco-cones: $(ECO_DIR)/patch.json

# The cones synthesized onto the masters of the spare groups alone
$(ECO_DIR)/cones.v: $(ECO_DIR)/patch.json flow/scripts/eco_spares.py
	python3 flow/scripts/eco_spares.py cones --patch $< --liberty $(ECO_LIBS) --cones $@ --barred $(ECO_DIR)/barred.txt

$(ECO_DIR)/mapped.v: $(ECO_DIR)/cones.v tools/eco_map.sh
	$(call run_eco_map,$<,$(ECO_DIR)/barred.txt,$@,$(ECO_PERIOD),$(foreach lib,$(ECO_LIBS),$(if $(findstring asap7sc7p5t_,$(lib)),$(lib)))) > $(ECO_LOGS)/eco_map.log 2>&1 \
	    || { tail -n 5 $(ECO_LOGS)/eco_map.log; exit 1; }

eco-map: $(ECO_DIR)/mapped.v

# Each mapped gate and new flop bound to the nearest free spare of its
# master, flops on their link's clock leaf and scan enable, linked into a
# segment of their domain
$(eval $(call stamp,eco_bind,flow/scripts/eco_spares.py $(BUILD)/reports/scan_chains.tsv $(FINAL)/vrd.def,$(ECO_FAULT_TIE)))

$(ECO_DIR)/metal.tcl: $(ECO_DIR)/mapped.v $(STAMP)/eco_bind.md5
	python3 flow/scripts/eco_spares.py --patch $(ECO_DIR)/patch.json --mapped $< --frozen $(FINAL)/vrd.v \
	    --frozen-def $(FINAL)/vrd.def --new $(ECO_BUILD)/synth/vrd.v --chains $(BUILD)/reports/scan_chains.tsv \
	    --out $(ECO_DIR)/metal.json --used $(ECO_DIR)/used.txt --chains-out $(ECO_DIR)/scan_chains.tsv \
	    --report $(ECO_REPORTS)/eco_spares.txt --fault-tie '$(ECO_FAULT_TIE)'

eco-bind: $(ECO_DIR)/metal.tcl

# Round 0: the patch on the start, with the touched nets' wires destroyed
$(ECO_BUILD)/eco_0_patched.def: $(ECO_DIR)/metal.tcl flow/scripts/eco_metal.tcl $(ECO_START)
	$(ECO_TECH_ENV) VRD_ECO_START=$(ECO_START) VRD_METAL_PATCH=$< VRD_ECO_OUT=$(ECO_BUILD)/eco_0_patched \
	    $(call run_layout,flow/scripts/eco_metal.tcl) > $(ECO_LOGS)/eco_metal.log 2>&1 \
	    || { grep -E '^eco|Error' $(ECO_LOGS)/eco_metal.log; exit 1; }
	@grep -E '^eco metal' $(ECO_LOGS)/eco_metal.log
	: > $(ECO_BUILD)/eco_0_patched.used

eco-patch: $(ECO_BUILD)/eco_0_patched.def

# Later rounds: each end under the hold target in any mode at FF takes the
# nearest free spare buffer in front of it. ECO_HOLD_TARGET raises the
# target, which the test of the rounds uses.
ECO_ROUNDS      := 0 1 2 3
ECO_HOLD_TARGET ?= 0

define eco_hold_round
$(ECO_BUILD)/eco_$(2)_patched.def: $(ECO_BUILD)/eco_$(1).odb $(ECO_BUILD)/spef/eco_$(1).SS.spef flow/scripts/eco_hold.tcl
	$$(ECO_TECH_ENV) VRD_STAGE=eco_$(1) VRD_ECO_HOLD_TARGET=$$(ECO_HOLD_TARGET) VRD_ECO_OUT=$$(ECO_BUILD)/eco_$(2)_patched \
	    $$(call run_layout,flow/scripts/eco_hold.tcl) > $$(ECO_LOGS)/eco_hold_$(2).log 2>&1 \
	    || { grep -E '^eco|Error' $$(ECO_LOGS)/eco_hold_$(2).log; exit 1; }
	@grep -E '^eco hold' $$(ECO_LOGS)/eco_hold_$(2).log
endef

$(eval $(call eco_hold_round,0,1))
$(eval $(call eco_hold_round,1,2))
$(eval $(call eco_hold_round,2,3))

# $(call eco_round,N): the round's touched nets routed in a scratch block
# that holds every other net as special wiring, and their wiring spliced
# into the patched DEF; its database with the dont_touch marks, extraction
# and timing
ECO_LEFS = $(addprefix --lef ,$(shell tclsh flow/tech/print_lefs.tcl $(TECH)/tech.tcl))

define eco_round
$(ECO_BUILD)/eco_$(1).def: $(ECO_BUILD)/eco_$(1)_patched.def flow/scripts/eco_hold_wires.py flow/scripts/eco_route.tcl flow/scripts/eco_splice.py
	python3 flow/scripts/eco_hold_wires.py --def $$< --touched $(ECO_BUILD)/eco_$(1)_patched.touched $$(ECO_LEFS) \
	    --output $(ECO_BUILD)/eco_scratch.def > $(ECO_LOGS)/eco_hold_wires_$(1).log 2>&1 \
	    || { tail -n 5 $(ECO_LOGS)/eco_hold_wires_$(1).log; exit 1; }
	VRD_TECH=$(TECH) VRD_ECO_SCRATCH=$(ECO_BUILD)/eco_scratch.def VRD_ECO_ROUTED=$(ECO_BUILD)/eco_scratch_routed.def \
	    $$(call run_layout,flow/scripts/eco_route.tcl) > $(ECO_LOGS)/eco_route_$(1).log 2>&1 \
	    || { grep -E '^eco|Error' $(ECO_LOGS)/eco_route_$(1).log; exit 1; }
	@grep -E '^eco route' $(ECO_LOGS)/eco_route_$(1).log
	python3 flow/scripts/eco_splice.py --def $$< --routed $(ECO_BUILD)/eco_scratch_routed.def \
	    --touched $(ECO_BUILD)/eco_$(1)_patched.touched $$(ECO_LEFS) --output $$@ > $(ECO_LOGS)/eco_splice_$(1).log 2>&1 \
	    || { tail -n 5 $(ECO_LOGS)/eco_splice_$(1).log; exit 1; }
	@tail -n 1 $(ECO_LOGS)/eco_splice_$(1).log

$(ECO_BUILD)/eco_$(1).odb: $(ECO_BUILD)/eco_$(1).def flow/scripts/eco_db.tcl
	$$(ECO_TECH_ENV) VRD_ECO_DEF=$$< VRD_ECO_MARKS=$(ECO_BUILD)/eco_$(1)_patched.marks VRD_ECO_OUT=$(ECO_BUILD)/eco_$(1) \
	    $$(call run_layout,flow/scripts/eco_db.tcl) > $(ECO_LOGS)/eco_db_$(1).log 2>&1 \
	    || { grep -E '^eco|Error' $(ECO_LOGS)/eco_db_$(1).log; exit 1; }

$(ECO_BUILD)/spef/eco_$(1).SS.spef: $(ECO_BUILD)/eco_$(1).def flow/scripts/extract.tcl
	VRD_BUILD=$(ECO_BUILD) VRD_STAGE=eco_$(1) $$(call run_extraction,flow/scripts/extract.tcl) > $(ECO_LOGS)/eco_$(1).extract.log 2>&1

$(ECO_BUILD)/slack/eco_$(1).tsv: $(ECO_BUILD)/eco_$(1).odb $(ECO_BUILD)/spef/eco_$(1).SS.spef flow/scripts/extracted_timing.tcl
	@mkdir -p $$(@D)
	$$(ECO_TECH_ENV) VRD_STAGE=eco_$(1) VRD_TABLE=eco_$(1) $$(call run_layout,flow/scripts/extracted_timing.tcl) \
	    > $(ECO_LOGS)/eco_$(1).timing.log 2>&1
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

eco-route: $(ECO_BUILD)/eco_0.def

# Rounds until one's extraction meets the targets of revision 3: setup at
# SS to the grade's goal, hold at the target in every mode at FF. Each
# round's report stays; the round that met them is written down, and the
# stage fails with the last round's misses when none did.
ECO_SETUP_GOAL := $(if $(filter vrd_1200,$(GRADE)),0,58.5)

$(ECO_DIR)/round: $(ECO_BUILD)/eco_0_patched.def flow/checks/eco_targets.py
	@rm -f $@
	@for round in $(ECO_ROUNDS); do \
	  $(MAKE) --no-print-directory $(ECO_BUILD)/slack/eco_$$round.tsv || exit 1; \
	  echo "eco round $$round"; \
	  if python3 flow/checks/eco_targets.py --setup $(ECO_BUILD)/slack/eco_$$round.tsv \
	      --hold $(ECO_BUILD)/slack/eco_$$round.hold.tsv --setup-goal $(ECO_SETUP_GOAL) --hold-goal $(ECO_HOLD_TARGET) \
	      --report $(ECO_REPORTS)/eco_targets_$$round.txt; then echo $$round > $@; break; fi; \
	done; \
	test -f $@ || { echo "eco: the targets are missed after round $(lastword $(ECO_ROUNDS))"; exit 1; }

# The spares used by the patch and by the rounds up to the final one
$(ECO_DIR)/used_final.txt: $(ECO_DIR)/round $(ECO_DIR)/used.txt
	round=$$(cat $<); cat $(ECO_DIR)/used.txt $$(for r in $$(seq 0 $$round); do echo $(ECO_BUILD)/eco_$${r}_patched.used; done) > $@

# The patched block timed on placement estimates, against round 0's
# extraction at the patch's endpoints, for the run records
$(ECO_REPORTS)/eco_estimate.txt: $(ECO_BUILD)/eco_0_patched.def $(ECO_BUILD)/slack/eco_0.tsv flow/checks/eco_estimate.tcl flow/checks/eco_estimate.py
	$(ECO_TECH_ENV) $(call run_layout,flow/checks/eco_estimate.tcl) > $(ECO_LOGS)/eco_estimate.log 2>&1
	python3 flow/checks/eco_estimate.py --patch $(ECO_DIR)/metal.json --slack-dir $(ECO_BUILD)/slack --report $@

.PHONY: eco-estimate
eco-estimate: $(ECO_REPORTS)/eco_estimate.txt

# The round that met the targets is the ECO's final block
ECO_FINAL := $(ECO_BUILD)/final

$(ECO_FINAL)/vrd.odb: $(ECO_DIR)/round $(ECO_DIR)/used_final.txt
	@mkdir -p $(@D)
	round=$$(cat $<); \
	for view in odb def v; do cp $(ECO_BUILD)/eco_$$round.$$view $(@D)/vrd.$$view; done; \
	for corner in SS FF; do cp $(ECO_BUILD)/spef/eco_$$round.$$corner.spef $(@D)/vrd.$$corner.spef; done

$(ECO_FINAL)/vrd.def $(ECO_FINAL)/vrd.v $(ECO_FINAL)/vrd.SS.spef $(ECO_FINAL)/vrd.FF.spef: $(ECO_FINAL)/vrd.odb

$(ECO_FINAL)/vrd.gds: $(ECO_FINAL)/vrd.def flow/scripts/merge_gds.py
	$(call run_klayout,flow/scripts/merge_gds.py,-rd def_file=$< -rd gds_file=$@ -rd tech_mk=$(TECH)/tech.mk -rd top=vrd) > $(ECO_LOGS)/final.gds.log 2>&1

$(ECO_FINAL)/vrd.png: $(ECO_FINAL)/vrd.def flow/scripts/picture.tcl
	VRD_DEF=$< VRD_PICTURE=$@ $(call run_picture,flow/scripts/picture.tcl) > $(ECO_LOGS)/picture.log 2>&1

# The used spares on the whole block and on the region of the crossing and
# the ring node
ECO_PICTURE_AREA := 125 0 195 165

$(ECO_FINAL)/eco_cells.png: $(ECO_FINAL)/vrd.def flow/scripts/eco_picture.tcl $(ECO_DIR)/used_final.txt
	cut -d' ' -f1 $(ECO_DIR)/used_final.txt > $(ECO_DIR)/used_cells.txt
	VRD_DEF=$< VRD_ECO_CELLS=$(ECO_DIR)/used_cells.txt VRD_PICTURE=$@ \
	  VRD_ZOOM=$(ECO_FINAL)/eco_region.png VRD_AREA="$(ECO_PICTURE_AREA)" \
	  $(call run_picture,flow/scripts/eco_picture.tcl) > $(ECO_LOGS)/eco_picture.log 2>&1

eco-layout: $(ECO_FINAL)/vrd.gds $(ECO_FINAL)/vrd.png $(ECO_FINAL)/eco_cells.png

# The project's own checks on the ECO block in its build, its views taken
# as they stand (-o), with the rewritten chain list and the used spares
ECO_AS_BUILT := $(addprefix -o ,$(addprefix $(ECO_FINAL)/vrd.,odb def v gds SS.spef FF.spef) $(ECO_BUILD)/handoff/margins.rst)
ECO_CHECKS   := routed-targets capture-timing worst-paths equivalence-final handoff handoff-check scan-shift

$(ECO_BUILD)/handoff/margins.rst: $(HANDOFF)/margins.rst
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/reports/scan_chains.tsv: $(ECO_DIR)/metal.tcl
	cp $(ECO_DIR)/scan_chains.tsv $@

# The views are taken as they stand there, so the hand-off's copies of
# them are made again each time
eco-checks: eco-layout $(ECO_BUILD)/handoff/margins.rst $(ECO_BUILD)/reports/scan_chains.tsv
	rm -f $(addprefix $(ECO_BUILD)/handoff/vrd.,gds v SS.spef TT.spef FF.spef)
	$(ECO_MAKE) SIM_DIR=build/eco/sim SPARES_USED=$(ECO_DIR)/used_final.txt $(ECO_AS_BUILT) $(ECO_CHECKS)
	$(ECO_SIM_MAKE) sim-reset-x

# Spare groups and revision ties on the ECO block. The spares of the used
# list answer to their binding instead of their ties, and the revision byte
# must read as the ECO's RTL sets it. Only a pass leaves the mark.
.PHONY: eco-spare-check
eco-spare-check: $(ECO_REPORTS)/spares.final.passed

$(ECO_REPORTS)/spares.final.passed: $(ECO_FINAL)/vrd.odb $(ECO_DIR)/used_final.txt $(ECO_SRC)/rtl/vrd_revision.sv \
        flow/checks/spares.tcl flow/scripts/spares.tcl $(SCRIPTS)
	@mkdir -p $(ECO_LOGS) $(@D)
	@rm -f $@
	$(ECO_TECH_ENV) VRD_STAGE=final VRD_ODB=$< VRD_SPARES_USED=$(ECO_DIR)/used_final.txt VRD_REVISION=$(ECO_REVISION) \
	    VRD_REPORT=$(ECO_REPORTS)/spares.final.txt $(call run_layout,flow/checks/spares.tcl) > $(ECO_LOGS)/spares.final.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(ECO_LOGS)/spares.final.log; exit 1; }
	touch $@

# The planted fault of the metal ECO: the first bound spare's first input
# stays on its group's tie net, which the equivalence must catch. The start
# and the cones are taken as they stand (-o).
ECO_START_AS_BUILT := $(addprefix -o ,$(addprefix $(FINAL)/vrd.,odb def v) $(BUILD)/reports/scan_chains.tsv \
                      $(ECO_BUILD)/synth/vrd.v $(ECO_DIR)/patch.json $(ECO_DIR)/mapped.v)

.PHONY: eco-fault-layout
eco-fault-layout:
	$(MAKE) --no-print-directory $(ECO_START_AS_BUILT) ECO_FAULT_TIE=first $(ECO_FINAL)/vrd.def

endif
