include = ["signoff/hbu_top.limits.toml", "signoff/hbu_top.power.toml"]
design  = "designs/hbu_top.json"

# ============================================================================
# Function: bench, macro model
# ============================================================================

# The SRAM model also takes the bench's preload of every counter
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# The same bench with the hold and enable checks of the early clock gates,
# which are bound to internal nets and so can run on RTL only
[[extra_bench]]
top      = "hbu_tb"
files    = ["tb/hbu_sram_pkg.sv", "tb/hbu_model_pkg.sv", "tb/hbu_axil_master.sv", "tb/hbu_tb.sv",
            "tb/hbu_hold_checks.sv"]
plusargs = ["+test=uniform +seed=1", "+test=readback +seed=1", "+test=commands +seed=1",
            "+test=overflow +seed=1", "+test=backpressure +seed=1", "+test=resets +seed=1",
            "+test=events +seed=1", "+test=review +seed=1", "+test=reset_race +seed=1",
            "+test=readback_race +seed=1"]

# ============================================================================
# Implementation: files, modes, macros, inserted logic, power
# ============================================================================

[files]
synth = "build/hbu_top/synth.v"
odb   = "build/hbu_top/final.odb"
gds   = "build/hbu_top/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/hbu_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/hbu_top/shift.sdc"]

# The bank as hardened at its own level, by its abstract and timing views
[[macro]]
name = "hbu_bank"
lef  = "build/top_flow/bank_views/hbu_bank.lef"
gds  = "build/hbu_bank/final.gds"
lib  = { slow = "build/top_flow/bank_views/hbu_bank_SS.lib", typical = "build/top_flow/bank_views/hbu_bank_TT.lib", fast = "build/top_flow/bank_views/hbu_bank_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage  = "layout"
reason = "scan flops replace the top's plain flops after the floorplan, and the top's four chains are stitched after global placement"

# One lockup latch where chain 0 passes from ctl_clk to core_clk
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "chain 0 hands over from the ctl_clk flops to the core_clk flops through a lockup latch, open while ctl_clk is low"

# Resets and scan inputs
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clkrst.u_core_sync.stage"]
reason = "asynchronous core reset, asserted at once and released through the two-stage core_clk synchroniser"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_clkrst.u_ctl_sync.stage"]
reason = "asynchronous control reset, released through its own two-stage synchroniser"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_bank*.scan_in"]
reason = "the bank chains' scan inputs, which only shift mode captures; func mode holds scan_en at 0, and the SDC cuts them as false paths"

# AXI4-Lite response bit 0 and the low address bits
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit and word aligned, so the two low address bits are not decoded"

# Feed points of the slice's bumps, generated from the grid by
# make top-feed-points, and compared with the built list at every run
[power]
mode = "func"

[[rebuilt]]
committed = "signoff/hbu_top.power.toml"
built     = "build/hbu_top/feed_points.toml"
