{
  "top": "dpd_adapt",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "clk_sample", "period_ns": 2.0345, "target_ns": 2.0345},
    {"port": "clk_cfg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_sample_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lane_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Optimized Hardware Algorithm for Integer Cube Root Calculation and Its Efficient Architecture"]}
}
