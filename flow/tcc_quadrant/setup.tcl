# ============================================================================
# setup.tcl : partition settings read by every stage
# ============================================================================

set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/rules.tcl
source $flow_lib/scan.tcl
source $flow_lib/pins.tcl
load_rules

# ============================================================================
# Floorplan
# ============================================================================

set ::quadrant_utilization   0.52
set ::quadrant_aspect        1.4
set ::quadrant_margin_um     {4.8 3.78}
set ::quadrant_channel_um    50.0
set ::quadrant_halo_um       {west 0.0 south 4.0 east 10.0 north 10.0}
set ::quadrant_pin_order     [file dirname [info script]]/pin_order.cfg
set ::quadrant_top_layer     Metal5
set ::quadrant_supply_layer  TopMetal1

# ============================================================================
# Scan
# ============================================================================

set ::quadrant_scan_enable   scan_en
set ::quadrant_scan_in       {scan_in[0] scan_in[1]}
set ::quadrant_scan_out      {scan_out[0] scan_out[1]}

# ============================================================================
# Routing layers
# ============================================================================

# Metal2 and Metal3 carry most pin access, so they keep more room free.
set_routing_layers -signal Metal2-$::quadrant_top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Placement
# ============================================================================

if {[[ord::get_db] getChip] ne "NULL"} {
  apply_padding
}
