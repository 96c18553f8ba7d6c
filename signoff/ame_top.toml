# ============================================================================
# ame_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/ame_top.limits.toml"
design  = "design.json"
patience = 8

[files]
synth = "build/flow/ame_top/1_synth.v"
odb   = "build/flow/ame_top/6_final.odb"
gds   = "build/flow/ame_top/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ame_engine"
lef  = "build/flow/ame_engine/views/ame_engine.lef"
gds  = "build/flow/ame_engine/6_final.gds"
lib  = { slow = "build/flow/ame_engine/views/ame_engine_slow.lib", fast = "build/flow/ame_engine/views/ame_engine_fast.lib", typical = "build/flow/ame_engine/views/ame_engine_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/ame_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/sdc/ame_top_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ame_clock_gate"
signal = ["scan_en"]
reason = "scan_en is 0 in function (interface specification, section 2.1); the clock gates' test enable is exercised by the scan shift simulation only"
