{
  "top": "fpn",
  "files": [
    "rtl/fpn_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/ahb_slave.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/tile_scheduler.sv",
    "rtl/ingress_writer.sv",
    "rtl/tile_stack.sv",
    "rtl/operand_stage.sv",
    "rtl/mac_array.sv",
    "rtl/weight_store.sv",
    "rtl/merge_unit.sv",
    "rtl/output_buffer.sv",
    "rtl/fpn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpn_tb",
    "files": [
      "tb/models/sram_model_pkg.sv",
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/ahb_master.sv",
      "tb/dma_model.sv",
      "tb/jtag_driver.sv",
      "tb/egress_checker.sv",
      "tb/fpn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=small",
      "+test=reset_core +case=tiny",
      "+test=reset_ahb +case=tiny",
      "+test=reset_tap",
      "+test=ahb +case=tiny",
      "+test=mbist_pass",
      "+test=mbist_fail +fault_macro=u_macro +fault_addr=341 +fault_bit=5 +fault_value=1",
      "+test=mbist_fault +fault_macro=u_macro +fault_addr=170 +fault_bit=29 +fault_value=0",
      "+test=dma_stale +case=tiny",
      "+test=reset_start,reset_read,reset_write,empty_width +case=tiny",
      "+test=bist_tck_stop,bist_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fpn_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "frames_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
