{
  "top": "kobellite_dfu",
  "files": [
    "build/eco1/src/rtl/dfu_clock_gate.v",
    "build/eco1/src/rtl/dfu_clock_mux.v",
    "build/eco1/src/rtl/dfu_sync.v",
    "build/eco1/src/rtl/dfu_reset_sync.v",
    "build/eco1/src/rtl/dfu_sram_256x32.v",
    "build/eco1/src/rtl/dfu_sram_256x64.v",
    "build/eco1/src/rtl/dfu_sram_64x256.v",
    "build/eco1/src/rtl/dfu_mbist_collar.v",
    "build/eco1/src/rtl/dfu_mbist.v",
    "build/eco1/src/rtl/dfu_tap.v",
    "build/eco1/src/rtl/dfu_regport.v",
    "build/eco1/src/rtl/dfu_regs.v",
    "build/eco1/src/rtl/dfu_unpack.v",
    "build/eco1/src/rtl/dfu_sequencer.v",
    "build/eco1/src/rtl/dfu_line_buffer.v",
    "build/eco1/src/rtl/dfu_window.v",
    "build/eco1/src/rtl/dfu_concat.v",
    "build/eco1/src/rtl/dfu_operand_select.v",
    "build/eco1/src/rtl/dfu_weight_store.v",
    "build/eco1/src/rtl/dfu_mac_column.v",
    "build/eco1/src/rtl/dfu_mac_array.v",
    "build/eco1/src/rtl/dfu_requant.v",
    "build/eco1/src/rtl/dfu_out_stream.v",
    "build/eco1/src/rtl/kobellite_dfu.v"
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
      "build/eco1/src/tb/kobellite_dfu_tb.sv"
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
  "model": "build/eco1/src/model/dfu_model.py",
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
