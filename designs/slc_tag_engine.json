{
  "top": "slc_tag_engine",
  "files": ["rtl/slc_pkg.sv", "rtl/slc_tag_engine.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {"top": "slc_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/slc_ref_model.sv",
  "macros": ["tag_bank", "fakeram7_64x256", "fakeram_256x128", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/slc_tag_engine/config.mk", "sdc": ["constraints/slc_tag_engine.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Untethered lowRISC, Memory Mapped IO and TileLink/AXI"]}
}
