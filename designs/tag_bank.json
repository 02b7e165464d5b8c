{
  "top": "tag_bank",
  "files": ["rtl/slc_pkg.sv", "rtl/sram_256x128.sv", "rtl/sram_32x46.sv", "rtl/clock_gate.sv", "rtl/tag_bank.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "slc_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_bank0", "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/slc_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/tag_bank/config.mk", "sdc": ["constraints/tag_bank.sdc", "constraints/tag_bank_budget.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Untethered lowRISC, Memory Mapped IO and TileLink/AXI"]}
}
