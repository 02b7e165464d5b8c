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

[[mode]]
name = "func"
sdc = ["constraints/tag_bank.sdc", "constraints/tag_bank_budget.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tag_bank.sdc", "constraints/tag_bank_budget.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL declares the ports and ties scan_out low"
