# =============================================================================
# hoheria_tcc.base.toml : top level settings shared by its sign-off runs
# =============================================================================

include = "signoff/hoheria_tcc.common.toml"
design  = "designs/hoheria_tcc.json"

[files]
synth = "build/hoheria_tcc/results/ihp-sg13g2/hoheria_tcc/base/1_2_yosys.v"
odb   = "build/hoheria_tcc/results/ihp-sg13g2/hoheria_tcc/base/6_final.odb"
gds   = "build/hoheria_tcc/results/ihp-sg13g2/hoheria_tcc/base/6_final.gds"
