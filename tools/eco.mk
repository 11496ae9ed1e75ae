# ============================================================================
#  eco.mk    Synthesis onto spare masters for a metal ECO
# ============================================================================

# $(call run_eco_map,CONES,BARRED,NETLIST,PERIOD_PS,LIBERTY): a metal ECO's
# cones synthesized by gatesyn onto the masters of the spare groups
run_eco_map = tools/eco_map.sh $(1) $(2) $(3) $(4) $(5)
