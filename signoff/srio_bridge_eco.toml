# ============================================================================
# srio_bridge_eco.toml : sign-off configuration of the ECO revision
# ============================================================================

include = ["signoff/srio_bridge.limits.toml", "signoff/srio_bridge_common.toml"]
design  = "eco/design_eco.json"

# The ECO netlist is the patched RTL synthesized by the base's own script
[files]
synth = "build/srio_bridge_eco/1_synth.v"
odb   = "build/srio_bridge_eco/6_final.odb"
gds   = "build/srio_bridge_eco/6_final.gds"

# The clock tree and every placed cell of the base stay where they are. Added
# cells are not changes of the start's placement, and the eight count
# registers are the clock tree's only new sinks.
[frozen]
start  = "build/srio_bridge/6_final.odb"
keep   = ["clock_tree", "placement"]
except = ["u_link_tx.count_mode*", "u_link_tx.partner_free*"]
reason = "transmitter flow control added on the base database; its eight count registers join an existing clk_link leaf of link_tx"
