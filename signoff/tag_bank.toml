include = "signoff/tag_bank.limits.toml"
design = "designs/tag_bank.json"
patience = 4

[files]
synth = "build/tag_bank/1_synth.v"
odb = "build/tag_bank/6_final.odb"
gds = "build/tag_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

# The bank is tested where it stands, so the bench also builds the top's write-back SRAMs.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tag_bank.sdc", "constraints/tag_bank_budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tag_bank.sdc", "constraints/tag_bank_budget.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# PARTITION BUDGETS
# The first partition constraint set: 550 ps outside the bank for inputs and 600 ps for outputs,
# counted from the mean clock arrival, with a top repeater as driver.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank resets synchronously from the top's synchronized reset, so it has no reset bypass for test_mode to select; the port keeps the bank's pins equal to the plan's"
