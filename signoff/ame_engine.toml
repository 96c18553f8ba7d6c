# ============================================================================
# ame_engine.toml : sign-off configuration of the engine partition
# ============================================================================
include = "signoff/ame_engine.limits.toml"
design  = "designs/ame_engine.json"
patience = 4

[files]
synth = "build/flow/ame_engine/1_synth.v"
odb   = "build/flow/ame_engine/6_final.odb"
gds   = "build/flow/ame_engine/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/ame_engine_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/sdc/ame_engine_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after placement"
