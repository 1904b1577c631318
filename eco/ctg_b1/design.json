{
  "top": "ctg",
  "files": [
    "build/ctg_b1/src/rtl/ctg_pkg.sv",
    "build/ctg_b1/src/rtl/ctg_sync.sv",
    "build/ctg_b1/src/rtl/ctg_reset_sync.sv",
    "build/ctg_b1/src/rtl/ctg_clock_gate.sv",
    "build/ctg_b1/src/rtl/ctg_sram_256x32.sv",
    "build/ctg_b1/src/rtl/ctg_sram_512x32.sv",
    "build/ctg_b1/src/rtl/ctg_handshake_tx.sv",
    "build/ctg_b1/src/rtl/ctg_handshake_rx.sv",
    "build/ctg_b1/src/rtl/ctg_counters.sv",
    "build/ctg_b1/src/rtl/ctg_ahb_regs.sv",
    "build/ctg_b1/src/rtl/ctg_pix_rx.sv",
    "build/ctg_b1/src/rtl/ctg_lane.sv",
    "build/ctg_b1/src/rtl/ctg_line_buffer.sv",
    "build/ctg_b1/src/rtl/ctg_nms.sv",
    "build/ctg_b1/src/rtl/ctg_cand_fifo.sv",
    "build/ctg_b1/src/rtl/ctg_subpixel.sv",
    "build/ctg_b1/src/rtl/ctg_slot.sv",
    "build/ctg_b1/src/rtl/ctg_cand_list.sv",
    "build/ctg_b1/src/rtl/ctg_record_queue.sv",
    "build/ctg_b1/src/rtl/ctg_merge_split.sv",
    "build/ctg_b1/src/rtl/ctg_tmpl_tx.sv",
    "build/ctg_b1/src/rtl/ctg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctg_tb",
    "files": [
      "build/ctg_b1/src/tb/ctg_tb_pkg.sv",
      "build/ctg_b1/src/tb/ctg_tb_ahb_master.sv",
      "build/ctg_b1/src/tb/ctg_tb_pix_source.sv",
      "build/ctg_b1/src/tb/ctg_tb_tmpl_sink.sv",
      "build/ctg_b1/src/tb/ctg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ctg_b1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +cases=build/ctg_b1/src/tests/cases",
      "+test=pixel_gaps +seed=2 +cases=build/ctg_b1/src/tests/cases",
      "+test=template_stalls +seed=3 +cases=build/ctg_b1/src/tests/cases",
      "+test=dense +seed=4 +cases=build/ctg_b1/src/tests/cases",
      "+test=corners +seed=5 +cases=build/ctg_b1/src/tests/cases",
      "+test=thresholds +seed=6 +cases=build/ctg_b1/src/tests/cases",
      "+test=high +seed=7 +cases=build/ctg_b1/src/tests/cases",
      "+test=core_reset +seed=8 +cases=build/ctg_b1/src/tests/cases",
      "+test=bus_reset +seed=9 +cases=build/ctg_b1/src/tests/cases",
      "+test=power_up +order=core_first +seed=10 +cases=build/ctg_b1/src/tests/cases",
      "+test=power_up +order=bus_first +seed=11 +cases=build/ctg_b1/src/tests/cases",
      "+test=bus_protocol +seed=12 +cases=build/ctg_b1/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ctg_b1/src/model/ctg_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ctg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
