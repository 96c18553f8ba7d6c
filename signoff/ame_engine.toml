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

# the top's FIFO macro, for the bench that tests the engine where it stands
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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

# ----------------------------------------------------------------------------
# Port budgets of the engine, derived in the constraints document
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.192]
output_ns = [0.0, 0.384]

[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.384]

[[timing.port]]
name      = ["cfg_*", "rec_*", "evt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.576]
output_ns = [0.0, 0.576]

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["in_*"]
modes      = ["scan_shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["core_rst_n", "scan_*", "test_mode"]
modes     = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["cfg_*", "rec_*", "evt_*"]
modes      = ["scan_shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the engine has one clock, a synchronous reset and clock gates whose test enable is scan_en, so test_mode has nothing to switch in it (interface specification, section 2.2)"
