{
  "top": "sdigw",
  "files": [
    "rtl/sdigw.sv",
    "rtl/sdigw_chip_select.sv",
    "rtl/sdigw_clock_buffer.sv",
    "rtl/sdigw_clock_mux.sv",
    "rtl/sdigw_clocking.sv",
    "rtl/sdigw_config.sv",
    "rtl/sdigw_config_crossing.sv",
    "rtl/sdigw_counter.sv",
    "rtl/sdigw_filter.sv",
    "rtl/sdigw_frame_crossing.sv",
    "rtl/sdigw_framer.sv",
    "rtl/sdigw_ingress.sv",
    "rtl/sdigw_link_mux.sv",
    "rtl/sdigw_parser.sv",
    "rtl/sdigw_playout.sv",
    "rtl/sdigw_position_crossing.sv",
    "rtl/sdigw_realigner.sv",
    "rtl/sdigw_reference.sv",
    "rtl/sdigw_reply_queue.sv",
    "rtl/sdigw_reset_sync.sv",
    "rtl/sdigw_slice_write.sv",
    "rtl/sdigw_sram_bank.sv",
    "rtl/sdigw_sync.sv",
    "rtl/sdigw_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_net",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_vid",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_net_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_vid_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdigw_tb",
    "files": [
      "tb/sdigw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=window_edges",
      "+test=reply_burst",
      "+test=net_reset",
      "+test=genlock",
      "+test=video_reset",
      "+test=video_phase",
      "+test=standby",
      "+test=sequence",
      "+test=parser_errors",
      "+test=late_start",
      "+test=catch_up_rows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdigw_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sdigw_func.sdc",
      "constraints/sdigw_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
