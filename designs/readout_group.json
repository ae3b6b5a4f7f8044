{
  "top": "readout_group",
  "files": [
    "rtl/rdo_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/region_window.sv",
    "rtl/region_fifo.sv",
    "rtl/region_unit.sv",
    "rtl/group_arbiter.sv",
    "rtl/memory_bist.sv",
    "rtl/readout_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "montilla_rdo_tb",
    "files": [
      "rtl/sram_2p_512x32.sv",
      "rtl/stream_pipe.sv",
      "rtl/timing_decoder.sv",
      "rtl/orbit_table.sv",
      "rtl/frame_group_buffer.sv",
      "rtl/frame_builder.sv",
      "rtl/packet_buffer.sv",
      "rtl/encoder_8b10b.sv",
      "rtl/link_encoder.sv",
      "rtl/register_file.sv",
      "rtl/register_bridge.sv",
      "rtl/jtag_tap.sv",
      "rtl/bist_sequencer.sv",
      "rtl/revision_bit.sv",
      "rtl/top_control.sv",
      "rtl/montilla_rdo.sv",
      "tb/rdo_tb_pkg.sv",
      "tb/region_bfm.sv",
      "tb/timing_bfm.sv",
      "tb/busy_bfm.sv",
      "tb/register_bfm.sv",
      "tb/jtag_bfm.sv",
      "tb/link_monitor.sv",
      "tb/montilla_rdo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=enables",
      "+test=strobes",
      "+test=registers",
      "+test=resets",
      "+test=tap",
      "+test=window",
      "+test=random",
      "+test=bist",
      "+test=fill"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0"
  },
  "spec": "doc/spec.rst",
  "model": "model/rdo_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/readout_group/setup.tcl",
    "sdc": [
      "constraints/readout_group.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_region_hit_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
