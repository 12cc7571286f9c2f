{
  "top": "tulcan_slc",
  "files": [
    "rtl/tulcan_pkg.sv",
    "rtl/rx_pkg.sv",
    "rtl/tx_pkg.sv",
    "rtl/lib/async_fifo.sv",
    "rtl/lib/bit_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_test_mux.sv",
    "rtl/lib/core_clock_mux.sv",
    "rtl/lib/ctx_ram.sv",
    "rtl/lib/foreign_reset_sync.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/store_ram.sv",
    "rtl/bp_pipe.sv",
    "rtl/clk_rst.sv",
    "rtl/host_config.sv",
    "rtl/host_events.sv",
    "rtl/host_link.sv",
    "rtl/host_merge.sv",
    "rtl/host_parser.sv",
    "rtl/retx_mgr.sv",
    "rtl/rx_ack_table.sv",
    "rtl/rx_hdlc.sv",
    "rtl/rx_link.sv",
    "rtl/tulcan_slc.sv",
    "rtl/tx_proc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_e1",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_t1",
      "period_ns": 12.953,
      "target_ns": 12.953
    },
    {
      "port": "clk_host",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_bp",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_bp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tulcan_tb",
    "files": [
      "tb/tulcan_ref.sv",
      "tb/tulcan_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=t1",
      "+test=gaps",
      "+test=errors",
      "+test=monitors",
      "+test=retransmit",
      "+test=pool",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_length",
      "+test=rate_switch",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tulcan_ref.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_e1.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}