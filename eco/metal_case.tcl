# ----------------------------------------------------------------------------
# metal_case.tcl  Metal round 1 that also removes a filler
# ----------------------------------------------------------------------------

# A base-layer change that the frozen check must refuse
set metal_case_remove_filler 1
source eco/metal_round1.tcl
