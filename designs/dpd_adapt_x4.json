{
  "top": "dpd_adapt",
  "files": [
    "rtl/capture.sv",
    "rtl/capture_writer.sv",
    "rtl/cholesky_solver.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_memory.sv",
    "rtl/coefficient_port.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/correlation_lane.sv",
    "rtl/dpd_adapt.sv",
    "rtl/engine_control.sv",
    "rtl/feature_generator.sv",
    "rtl/feature_multiplier.sv",
    "rtl/lane_product.sv",
    "rtl/register_port_cfg.sv",
    "rtl/register_port_core.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_code.sv",
    "rtl/root_reciprocal.sv",
    "rtl/snapshot_memory.sv",
    "rtl/solver_address.sv",
    "rtl/solver_gather.sv",
    "rtl/solver_mac.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_register_file.sv",
    "rtl/solver_sequencer.sv",
    "rtl/sram_accumulator.sv",
    "rtl/sram_coefficient.sv",
    "rtl/sram_snapshot.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "defines": {
    "DPD_LANES": "4"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_sample",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dpd_adapt",
    "files": [
      "tb/tb_dpd_adapt.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=pivot",
      "+test=refuse",
      "+test=abort",
      "+test=reg_reset",
      "+test=capture_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=coef_port",
      "+test=registers",
      "+test=snapshot",
      "+test=overflow +period_ns=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optimized Hardware Algorithm for Integer Cube Root Calculation and Its Efficient Architecture"
    ]
  }
}