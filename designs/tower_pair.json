{
  "top": "tower_pair",
  "files": [
    "rtl/carry_save_adder.sv",
    "rtl/carry_select_adder.sv",
    "rtl/config_registers.sv",
    "rtl/depth.sv",
    "rtl/peak_finder.sv",
    "rtl/energy_fraction.sv",
    "rtl/et_compress.sv",
    "rtl/tower.sv",
    "rtl/tower_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "gila_tpg_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/sync_cell.sv",
      "rtl/clock_reset.sv",
      "rtl/axi_slave.sv",
      "rtl/reg_block.sv",
      "rtl/table_bank.sv",
      "rtl/link_input.sv",
      "rtl/link_aligner.sv",
      "rtl/bank_read.sv",
      "rtl/table_access.sv",
      "rtl/table_request.sv",
      "rtl/table_return.sv",
      "rtl/crossbar_slice.sv",
      "rtl/crossbar.sv",
      "rtl/slot_register.sv",
      "rtl/output_stage.sv",
      "rtl/gila_tpg.sv",
      "tb/gila_tpg_bench_pkg.sv",
      "tb/gila_tpg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=workload",
      "+test=route",
      "+test=tables",
      "+test=resets",
      "+test=link_errors",
      "+test=config_writes",
      "+test=pulses",
      "+test=model_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gila_tpg_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/tower_pair/config.mk",
    "sdc": [
      "constraints/tower_pair/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
