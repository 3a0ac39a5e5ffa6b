{
  "top": "kobellite_dfu",
  "files": [
    "rtl/dfu_clock_gate.v",
    "rtl/dfu_clock_mux.v",
    "rtl/dfu_sync.v",
    "rtl/dfu_reset_sync.v",
    "rtl/dfu_sram_256x32.v",
    "rtl/dfu_sram_256x64.v",
    "rtl/dfu_sram_64x256.v",
    "rtl/dfu_mbist_collar.v",
    "rtl/dfu_mbist.v",
    "rtl/dfu_tap.v",
    "rtl/dfu_regport.v",
    "rtl/dfu_regs.v",
    "rtl/dfu_unpack.v",
    "rtl/dfu_sequencer.v",
    "rtl/dfu_line_buffer.v",
    "rtl/dfu_window.v",
    "rtl/dfu_concat.v",
    "rtl/dfu_operand_select.v",
    "rtl/dfu_weight_store.v",
    "rtl/dfu_mac_column.v",
    "rtl/dfu_mac_array.v",
    "rtl/dfu_requant.v",
    "rtl/dfu_out_stream.v",
    "rtl/kobellite_dfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kobellite_dfu_tb",
    "files": [
      "tb/kobellite_dfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_core",
      "+test=reset_regport",
      "+test=load_window",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +sram_fault=256x64 +sram_fault_class=word_coupling +sram_fault_macro=u_feature_buffer_3",
      "+test=bist_fault +sram_fault=64x256 +sram_fault_class=address_coupling",
      "+test=bist_fault +sram_fault=256x32 +sram_fault_class=transition_rise"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_rate_fps",
    "claimed": 22.4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
