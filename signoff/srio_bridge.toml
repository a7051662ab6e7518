# ============================================================================
# srio_bridge.toml : sign-off configuration of the base revision
# ============================================================================

include = ["signoff/srio_bridge.limits.toml", "signoff/srio_bridge_common.toml"]
design  = "design.json"

# The stage whose database is judged: 6_final for sign-off, 3_place in CI
[vars]
stage = "6_final"

[files]
synth = "build/srio_bridge/1_synth.v"
odb   = "build/srio_bridge/$stage.odb"
gds   = "build/srio_bridge/6_final.gds"
