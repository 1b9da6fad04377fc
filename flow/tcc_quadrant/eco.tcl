# ============================================================================
# eco.tcl : ECO round on the frozen partition database
# ============================================================================

# An ECO edits the routed database of the frozen partition in place, with
# its own sign-off configuration. None has been asked for, so a call stops.
error "eco.tcl: no ECO is defined for tcc_quadrant"
