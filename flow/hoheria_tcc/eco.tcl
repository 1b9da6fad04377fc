# ============================================================================
# eco.tcl : ECO round on the frozen top database
# ============================================================================

# An ECO edits the routed database of the frozen top in place, with its own
# sign-off configuration. None has been asked for, so a call stops.
error "eco.tcl: no ECO is defined for hoheria_tcc"
