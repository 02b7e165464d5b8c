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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "tag-line addresses are 64 B aligned, so the byte offset within the line is always zero"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst"]
reason = "every burst is four 16 B beats of incrementing addresses (lengths 3, sizes 4, bursts INCR)"

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_wstrb"]
reason = "write-backs use the single write ID 0 and always write whole beats"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "all write-backs use write ID 0, so the response ID carries no information"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "only bit 1 separates SLVERR and DECERR from OKAY and EXOKAY, and the engine treats both error codes alike"

[[allow]]
what = "unread_input"
names = ["req0_addr[0]", "req0_addr[1]", "req0_addr[2]", "req0_addr[3]", "req0_addr[4]", "req0_addr[5]",
         "req1_addr[0]", "req1_addr[1]", "req1_addr[2]", "req1_addr[3]", "req1_addr[4]", "req1_addr[5]"]
reason = "the engine works on 64 B lines, so the byte offset of a request address is ignored"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are whole 32-bit words, and NONSEQ and SEQ both start a transfer, so only htrans[1] is read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["banks_ready", "fabric_link"]
reason = "levels into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_status_cdc.acknowledge"]
gated_by = ["fabric_down_seen", "u_fabric_up_sync.q"]
reason = "handshake toggles into two-stage synchronizers on clk, held in reset until the hclk ends have been seen in reset and out of it again after a clk reset (fabric_down_seen, and fabric_link as synchronized on clk)"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.request", "u_config_cdc.acknowledge"]
gated_by = ["u_banks_ready_sync.q"]
reason = "handshake toggles into two-stage synchronizers on hclk, held in reset until the banks are ready as seen on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.dst_data", "u_config_cdc.dst_data"]
reason = "words held in the source domain until the far side has answered the toggle, read only while dst_valid is high"

[[crossing]]
scheme = "other"
from = ["hresetn", "rst_n"]
reason = "each reset asserts at once through the AND behind its synchronizer and releases two edges later; registers that sample the assertion metastably are reset on the following edges, since the reset stays low for at least two cycles"

# HAND-OFF VIEWS
# The committed views for chip integration (make handoff-commit) must equal those that
# make handoff builds from this layout.
[[rebuilt]]
committed = "handoff/slc_tag_engine/slc_tag_engine.lef"
built = "build/handoff/slc_tag_engine/slc_tag_engine.lef"

[[rebuilt]]
committed = "handoff/slc_tag_engine/slc_tag_engine_*.lib"
built = "build/handoff/slc_tag_engine/slc_tag_engine_*.lib"

[[rebuilt]]
committed = "handoff/slc_tag_engine/slc_tag_engine_*.sdc"
built = "build/handoff/slc_tag_engine/slc_tag_engine_*.sdc"
