{
  "top": "vsc_lane",
  "files": [
    "rtl/vsc_lane.sv",
    "rtl/vsc_bank_map.sv",
    "rtl/vsc_clock_gate.sv",
    "rtl/vsc_interpolator.sv",
    "rtl/vsc_csa.sv",
    "rtl/vsc_output_queue.sv",
    "rtl/vsc_row_setup.sv",
    "rtl/vsc_seed_table.sv",
    "rtl/vsc_setup_multiplier.sv",
    "rtl/vsc_row_walker.sv",
    "rtl/vsc_stepper.sv",
    "rtl/vsc_window.sv",
    "rtl/vsc_sram_2p.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vsc_tb",
    "files": [
      "rtl/vsc.sv",
      "rtl/vsc_bist_sequencer.sv",
      "rtl/vsc_distributor.sv",
      "rtl/vsc_input_fifo.sv",
      "rtl/vsc_async_fifo.sv",
      "rtl/vsc_sync.sv",
      "rtl/vsc_merger.sv",
      "rtl/vsc_merger_lane.sv",
      "rtl/vsc_output_fifo.sv",
      "rtl/vsc_passthrough.sv",
      "rtl/vsc_regs.sv",
      "rtl/vsc_pulse_sync.sv",
      "rtl/vsc_reset_ctrl.sv",
      "rtl/vsc_reset_sync.sv",
      "tb/vsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 250,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=short16",
      "+test=back2back",
      "+test=faces",
      "+test=flat255",
      "+test=moved",
      "+test=stalls +seed=3",
      "+test=resets",
      "+test=bist",
      "+test=passthrough",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vsc_lane/config.mk",
    "sdc": [
      "constraints/vsc_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
