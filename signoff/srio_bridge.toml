# ============================================================================
# srio_bridge.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/srio_bridge.limits.toml"
design  = "design.json"
patience = 4

# The stage whose database is judged: 6_final for sign-off, 3_place in CI
[vars]
stage = "6_final"

[files]
synth = "build/srio_bridge/1_synth.v"
odb   = "build/srio_bridge/$stage.odb"
gds   = "build/srio_bridge/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/srio_bridge_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srio_bridge_shift.sdc"]

# Macros, with simulation models that print nothing per access
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan ports in func mode
# scan_en is held at 0 there, so scan_in and scan_out carry no function. They
# still get half of their chain clock's period outside, as in shift mode.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
