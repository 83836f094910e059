{
  "top": "iqc_group",
  "files": [
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sram_256x64.sv",
    "rtl/iqc_sram_256x128.sv",
    "rtl/iqc_ring_node_core.sv",
    "rtl/iqc_ring_node.sv",
    "rtl/iqc_group_registers.sv",
    "rtl/iqc_pilot_generator.sv",
    "rtl/iqc_ingest.sv",
    "rtl/iqc_correlator_sum.sv",
    "rtl/iqc_correlator_writeback.sv",
    "rtl/iqc_correlator.sv",
    "rtl/iqc_coef_bank.sv",
    "rtl/iqc_compensator.sv",
    "rtl/iqc_egress.sv",
    "rtl/iqc_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 6.5104,
      "target_ns": 6.5104
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "rtl/iqc_sram_64x256.sv",
      "rtl/iqc_sram_128x64.sv",
      "rtl/iqc_solver_multiplier.sv",
      "rtl/iqc_solver_array.sv",
      "rtl/iqc_solver_combine.sv",
      "rtl/iqc_joint_multiplier.sv",
      "rtl/iqc_solver_lanes.sv",
      "rtl/iqc_solver_reciprocal.sv",
      "rtl/iqc_solver_system.sv",
      "rtl/iqc_solver_hermitian.sv",
      "rtl/iqc_solver_reduce.sv",
      "rtl/iqc_reciprocal_divider.sv",
      "rtl/iqc_reciprocal.sv",
      "rtl/iqc_top_registers.sv",
      "rtl/iqc_solver.sv",
      "rtl/iqc_tx_coef.sv",
      "rtl/iqc_crossbar.sv",
      "rtl/iqc_top.sv",
      "build/src/tb/iqc_tb_pkg.sv",
      "build/src/tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/imbalance",
      "tests/cases/saturation",
      "tests/cases/partial",
      "tests/cases/single",
      "tests/cases/equal",
      "tests/cases/spread",
      "tests/cases/dropped_symbol",
      "tests/cases/release"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=broken_pair +then=broken_pair_credit",
      "+test=saturation",
      "+test=matrix_during_frame",
      "+test=commit_mid_symbol +then=dropped_symbol",
      "+test=imbalance",
      "+test=partial",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_ring +then=reset_both +verilator+rand+reset+2",
      "+test=stream_stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_group.tcl",
    "sdc": [
      "constraints/iqc_group_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
