{
  "top": "ctg",
  "files": [
    "rtl/ctg_pkg.sv",
    "rtl/ctg_sync.sv",
    "rtl/ctg_reset_sync.sv",
    "rtl/ctg_clock_gate.sv",
    "rtl/ctg_sram_256x32.sv",
    "rtl/ctg_sram_512x32.sv",
    "rtl/ctg_handshake_tx.sv",
    "rtl/ctg_handshake_rx.sv",
    "rtl/ctg_counters.sv",
    "rtl/ctg_ahb_regs.sv",
    "rtl/ctg_pix_rx.sv",
    "rtl/ctg_lane.sv",
    "rtl/ctg_line_buffer.sv",
    "rtl/ctg_nms.sv",
    "rtl/ctg_cand_fifo.sv",
    "rtl/ctg_subpixel.sv",
    "rtl/ctg_slot.sv",
    "rtl/ctg_cand_list.sv",
    "rtl/ctg_record_queue.sv",
    "rtl/ctg_merge_split.sv",
    "rtl/ctg_tmpl_tx.sv",
    "rtl/ctg.sv"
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
      "tb/ctg_tb_pkg.sv",
      "tb/ctg_tb_ahb_master.sv",
      "tb/ctg_tb_pix_source.sv",
      "tb/ctg_tb_tmpl_sink.sv",
      "tb/ctg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pixel_gaps +seed=2",
      "+test=template_stalls +seed=3",
      "+test=dense +seed=4",
      "+test=corners +seed=5",
      "+test=thresholds +seed=6",
      "+test=high +seed=7",
      "+test=core_reset +seed=8",
      "+test=bus_reset +seed=9",
      "+test=power_up +order=core_first +seed=10",
      "+test=power_up +order=bus_first +seed=11",
      "+test=bus_protocol +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ctg_model.py",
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
