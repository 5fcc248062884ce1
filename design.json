{
  "top": "splitter",
  "files": [
    "rtl/memories/fakeram_256x128.sv",
    "rtl/memories/fakeram_256x64.sv",
    "rtl/memories/fakeram7_256x34.sv",
    "rtl/memories/fakeregfile_128x64.sv",
    "rtl/memories/ICGx1_ASAP7_75t_L.sv",
    "rtl/memories/AO22x1_ASAP7_75t_L.sv",
    "rtl/memories/INVx1_ASAP7_75t_L.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x34.sv",
    "rtl/regfile_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/pass_control.sv",
    "rtl/axi_read.sv",
    "rtl/axi_write.sv",
    "rtl/fetch_luma.sv",
    "rtl/fetch_vectors.sv",
    "rtl/fetch_color.sv",
    "rtl/fetch.sv",
    "rtl/luma_window.sv",
    "rtl/vector_rows.sv",
    "rtl/matcher.sv",
    "rtl/vote.sv",
    "rtl/lane_control.sv",
    "rtl/color_window.sv",
    "rtl/lane.sv",
    "rtl/split_filter.sv",
    "rtl/frame_writer.sv",
    "rtl/panel_reader.sv",
    "rtl/panel_fifo.sv",
    "rtl/panel_out.sv",
    "rtl/splitter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.3558,
      "target_ns": 1.3558
    },
    {
      "port": "clk_panel",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_panel_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "splitter_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/axi_protocol_checker.sv",
      "tb/ring_host.sv",
      "tb/panel_monitor.sv",
      "tb/splitter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=still",
      "+test=pan +seed=2",
      "+test=large +seed=3",
      "+test=noise +seed=4",
      "+test=temporal +seed=5",
      "+test=edges +seed=6",
      "+test=refill",
      "+test=core_reset +seed=2",
      "+test=fabric_reset +seed=3",
      "+test=ring_panel_reset +seed=4",
      "+test=commits +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/splitter_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
