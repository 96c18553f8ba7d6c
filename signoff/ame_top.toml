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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
  "exp_tdata[416]", "exp_tdata[417]", "exp_tdata[418]", "exp_tdata[419]", "exp_tdata[420]", "exp_tdata[421]",
  "exp_tdata[422]", "exp_tdata[423]", "exp_tdata[424]", "exp_tdata[425]", "exp_tdata[426]", "exp_tdata[427]",
  "exp_tdata[428]", "exp_tdata[429]", "exp_tdata[430]", "exp_tdata[431]", "exp_tdata[432]", "exp_tdata[433]",
  "exp_tdata[434]", "exp_tdata[435]", "exp_tdata[436]", "exp_tdata[437]", "exp_tdata[438]", "exp_tdata[439]",
  "exp_tdata[440]", "exp_tdata[441]", "exp_tdata[442]", "exp_tdata[443]", "exp_tdata[444]", "exp_tdata[445]",
  "exp_tdata[446]", "exp_tdata[447]", "exp_tdata[448]", "exp_tdata[449]", "exp_tdata[450]", "exp_tdata[451]",
  "exp_tdata[452]", "exp_tdata[453]", "exp_tdata[454]", "exp_tdata[455]", "exp_tdata[456]", "exp_tdata[457]",
  "exp_tdata[458]", "exp_tdata[459]", "exp_tdata[460]", "exp_tdata[461]", "exp_tdata[462]", "exp_tdata[463]",
  "exp_tdata[464]", "exp_tdata[465]", "exp_tdata[466]", "exp_tdata[467]", "exp_tdata[468]", "exp_tdata[469]",
  "exp_tdata[470]", "exp_tdata[471]", "exp_tdata[472]", "exp_tdata[473]", "exp_tdata[474]", "exp_tdata[475]",
  "exp_tdata[476]", "exp_tdata[477]", "exp_tdata[478]", "exp_tdata[479]", "exp_tdata[480]", "exp_tdata[481]",
  "exp_tdata[482]", "exp_tdata[483]", "exp_tdata[484]", "exp_tdata[485]", "exp_tdata[486]", "exp_tdata[487]",
  "exp_tdata[488]", "exp_tdata[489]", "exp_tdata[490]", "exp_tdata[491]", "exp_tdata[492]", "exp_tdata[493]",
  "exp_tdata[494]", "exp_tdata[495]", "exp_tdata[496]", "exp_tdata[497]", "exp_tdata[498]", "exp_tdata[499]",
  "exp_tdata[500]", "exp_tdata[501]", "exp_tdata[502]", "exp_tdata[503]", "exp_tdata[504]", "exp_tdata[505]",
  "exp_tdata[506]", "exp_tdata[507]", "exp_tdata[508]", "exp_tdata[509]", "exp_tdata[510]", "exp_tdata[511]"
]
reason = "record bits 511:416 are zero by the export format (interface specification, section 5.2)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the registers take word transfers at word-aligned addresses only, so address bits 1:0 are not decoded (interface specification, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY start no transfer, so only htrans bit 1 is decoded (interface specification, section 6.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# resets, asserted at the pins and released through two flops in their domain
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage"]
modes  = ["func"]
reason = "core reset pin into its own ame_reset_sync, which releases it on core_clk after two flops and drives no synchronous reset before two more"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.stage"]
modes  = ["func"]
reason = "fabric reset pin into its own ame_reset_sync, which releases it on fabric_clk after two flops and drives no synchronous reset before two more"

# each domain's reset read as a status by the other
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_reset.rst_n", "fabric_reset_n"]
reason = "the registered reset of each domain is held low for at least 32 ns and enters the other domain through a two-flop ame_sync as core_active and fabric_active (interface specification, sections 7.1 and 7.2). The core side's is the last flop of the core registers' reset copy, which also resets ame_core_regs"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.request", "u_core_regs.acknowledge"]
reason = "four-phase handshake, in which each side holds its level until the other's answer has come back through a two-flop ame_sync. An access that a fabric reset cuts holds acknowledge high until it ends, so the fabric side launches no request into it"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.held_address", "u_ahb_regs.held_write", "u_ahb_regs.held_write_data"]
reason = "held data is loaded only while request and acknowledge are both low, two fabric cycles before request rises, and the core takes it only in the cycle in which the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data"]
reason = "read data is loaded one core cycle before acknowledge rises and not again before the next request, and the fabric side takes it only when the synchronized acknowledge ends the transfer"
