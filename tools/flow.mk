# ============================================================================
#  flow.mk    Command lines of synthesis, layout and equivalence tools
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

# $(call run_synthesis,TECH_DIR,SDC,OUT_DIR,RTL_FILES)
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(PARAMS) $(4)

# laypnr's tree builder spends skew on timing unless it is bounded; with the
# bound the trial tree came out 60 ps shorter. On the release 1.7 placement
# of vrd_1200 its leaf clusters stopped near 50 sinks, which gave 455 clock
# buffers and 0.21 mW more clock power than release 1.6, over the grade's
# power target; a cluster size of 64 fills them (419 buffers, R40). On vrd
# the same size made the tree later and cost 40 ps of setup, so vrd keeps
# the default.
CTS_OPTIONS_vrd      := -max_skew 80
CTS_OPTIONS_vrd_1200 := -max_skew 80 -sink_clustering_size 64
export VRD_CTS_OPTIONS = $(CTS_OPTIONS_$(GRADE))

# laypnr's repair sizes every cell for slack and area unless -few_cells is
# given. After placement that gave back slack which the earlier stages had
# counted, by up to 220 ps, so the repair on global routes first changes only
# the cells of paths under their target.
export VRD_REPAIR_OPTIONS := -few_cells

# -few_cells goes by the worst end, and changes nothing where that end cannot
# be mended a few cells at a time: in release 1.3 the read select's repeater
# chain (-231 ps after detailed placement), with the selects copied the
# enables of the clock gates, which laypnr times against the tree to come
# (run R25). The repairs on placement wires, after detailed placement and
# after the tree, therefore size cells alone, within each cell's threshold
# voltage, over every end under the target.
export VRD_PLACED_REPAIR_OPTIONS := -sequence size -skip_vt_swap

# On global routes a second setup repair follows the first, by sizing
# alone. -few_cells left one build's scorer paths 44 ps short there, where
# sizing met the target with 3,059 cells resized. The full repair met it
# too, but went on to buffer a scan input that no move can mend and added
# up to 2,500 buffers (run R22). It keeps each cell's threshold voltage;
# the swaps to a faster one that it made before took SLVT from 2.9 to 4.7%
# of the cells and left power where it was (run R22, round 6).
export VRD_ROUTE_REPAIR_OPTIONS := -sequence size -skip_vt_swap

# The placer's seed. The stage margins come from builds placed with other
# seeds than the sign-off build's, so that their test on that build can fail.
PLACE_SEED ?= 1
export VRD_PLACE_OPTIONS := -random_seed $(PLACE_SEED)

# $(call run_layout,SCRIPT)
run_layout = $(LAYOUT_TOOL) -no_init -exit $(1)

# $(call run_equivalence,WORK_DIR,NETLIST,SYNTH_STAGES)
run_equivalence = tools/equivalence.sh $(1) $(2) $(3) $(TECH) $(PARAMS) $(THREADS) $(RTL_FILES)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version
