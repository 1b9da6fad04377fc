# ============================================================================
# metal_eco_extract.tcl : parasitics of a routed top, both corners
# ============================================================================

# usage: openroad -exit metal_eco_extract.tcl, with EXTRACT_DATABASE,
# EXTRACT_RULES and EXTRACT_OUT (prefix of the two SPEFs) set

read_db $::env(EXTRACT_DATABASE)

# Capacitance scaled by the spread of the kit's rule sets, as the ECO
# round does. adjust_rc scales the extracted values each time.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_OUT)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(EXTRACT_OUT)_fast.spef
puts "metal_eco_extract: $::env(EXTRACT_OUT)_slow.spef and _fast.spef from $::env(EXTRACT_DATABASE)"
