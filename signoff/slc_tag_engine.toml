include = ["signoff/slc_tag_engine.limits.toml", "signoff/slc_tag_engine.bumps.toml"]
design = "designs/slc_tag_engine.json"
patience = 6

[vars]
bank = "build/tag_bank"

[files]
synth = "build/slc_tag_engine/1_synth.v"
odb = "build/slc_tag_engine/6_final.odb"
gds = "build/slc_tag_engine/6_final.gds"

[[macro]]
name = "tag_bank"
lef = "$bank/views/tag_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/views/tag_bank_slow.lib", fast = "$bank/views/tag_bank_fast.lib", typical = "$bank/views/tag_bank_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/slc_tag_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_tag_engine.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL declares the ports and ties scan_out low"
