{
  "top": "lidar_tile",
  "files": [
    "rtl/common/lidar_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/hist_ram.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/lidar_coincidence_compare.sv",
    "rtl/tile/lidar_column.sv",
    "rtl/tile/lidar_config.sv",
    "rtl/tile/lidar_counters.sv",
    "rtl/tile/lidar_fine_count.sv",
    "rtl/tile/lidar_grant.sv",
    "rtl/tile/lidar_lane.sv",
    "rtl/tile/lidar_neighbor.sv",
    "rtl/tile/lidar_row_decode.sv",
    "rtl/tile/lidar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lidar_tb",
    "files": [
      "rtl/macro/fakeregfile_128x64.sv",
      "rtl/top/axil_slave.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/frame_control.sv",
      "rtl/top/histogram_bank.sv",
      "rtl/top/lane_input.sv",
      "rtl/top/lidar_top.sv",
      "rtl/top/readout_control.sv",
      "rtl/top/readout_half_node.sv",
      "rtl/top/readout_tile_node.sv",
      "rtl/top/register_bus.sv",
      "tb/lidar_model_pkg.sv",
      "tb/lidar_stimulus_pkg.sv",
      "tb/column_driver.sv",
      "tb/axil_master.sv",
      "tb/stream_sink.sv",
      "tb/lidar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 28,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=idle +ambient=1",
      "+test=one_tile",
      "+test=readout",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=drain",
      "+test=forward"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lidar_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/tile/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
