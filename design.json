{
  "top": "leatherback_chip",
  "files": [
    "rtl/lb_pkg.sv",
    "rtl/buffer_bank.sv",
    "rtl/buffer_free_list.sv",
    "rtl/buffer_manager.sv",
    "rtl/buffer_round_robin.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/crc32_next.sv",
    "rtl/crossing_fifo.sv",
    "rtl/egress_stream.sv",
    "rtl/host_in_port.sv",
    "rtl/host_out_port.sv",
    "rtl/ingress_stream.sv",
    "rtl/leatherback_chip.sv",
    "rtl/leatherback_core.sv",
    "rtl/queue_free_walk.sv",
    "rtl/queue_manager.sv",
    "rtl/queue_read_table.sv",
    "rtl/queue_table_port.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/retransmit_tracker.sv",
    "rtl/rx_port.sv",
    "rtl/scheduler.sv",
    "rtl/spi_port.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_table.sv",
    "rtl/sync_cell.sv",
    "rtl/tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rxa_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rxb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "leatherback_tb",
    "files": [
      "tb/lb_model.sv",
      "tb/lb_ports.sv",
      "tb/leatherback_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gobackn",
      "+test=errors",
      "+test=buffer",
      "+test=windows",
      "+test=spi",
      "+test=softreset",
      "+test=chipreset",
      "+test=models",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lb_model.sv",
  "macros": [
    "leatherback_core",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip.mk",
    "sdc": [
      "constraints/chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
