{
  "top": "braniewo_cmd",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/slot_program.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/substream_fifo.sv",
    "rtl/param_quant.sv",
    "rtl/cond_stage.sv",
    "rtl/rans_decoder.sv",
    "rtl/requant.sv",
    "rtl/mac_array.sv",
    "rtl/context_window.sv",
    "rtl/line_buffer.sv",
    "rtl/slot_sequencer.sv",
    "rtl/cond_bank.sv",
    "rtl/decode_core.sv",
    "rtl/skid_buffer.sv",
    "rtl/bs_frontend.sv",
    "rtl/hp_queue.sv",
    "rtl/skew_buffer.sv",
    "rtl/out_reorder.sv",
    "rtl/reg_port.sv",
    "rtl/braniewo_cmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "braniewo_cmd_tb",
    "files": [
      "tb/braniewo_cmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=narrow",
      "+test=worst",
      "+test=requant",
      "+test=regaccess",
      "+test=truncated,rowcut,paircut,hpmissing",
      "+test=damaged",
      "+test=odd",
      "+test=resets,regcore,regboth",
      "+test=hpslow",
      "+test=hporder,outstall,rowend"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/braniewo_cmd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_position",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
