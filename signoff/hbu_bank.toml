include = "signoff/hbu_bank.limits.toml"
design = "designs/hbu_bank.json"

# ============================================================================
# Implementation: files, modes, inserted logic, power
# ============================================================================

[files]
synth = "build/hbu_bank/synth.v"
odb   = "build/hbu_bank/final.odb"
gds   = "build/hbu_bank/final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc  = ["flow/hbu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/hbu_bank/shift.sdc"]

# One set of port budgets for every bank instance, against the mean clock
# arrival at the bank's registers
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.60]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name   = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# Each SRAM is counted at 3 mW, its figure at full rate
[power]
mode = "func"
macro_mw.fakeram7_64x256 = 3.0
