{
  "top": "vc1_vlc",
  "files": [
    "rtl/vc1_vlc.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/coef_ram.v",
    "rtl/fifo_ram.v",
    "rtl/plane_ram.v",
    "rtl/reset_sync.v",
    "rtl/sync_cell.v",
    "rtl/vlc_bitplane.v",
    "rtl/vlc_bitplane_code.v",
    "rtl/vlc_bitplane_count.v",
    "rtl/vlc_bitplane_geom.v",
    "rtl/vlc_bitplane_lookup.v",
    "rtl/vlc_bitplane_mod3.v",
    "rtl/vlc_bitplane_plane.v",
    "rtl/vlc_bitplane_rowbuf.v",
    "rtl/vlc_bitplane_tile_rom.v",
    "rtl/vlc_crossing_buffer.v",
    "rtl/vlc_crossing_side.v",
    "rtl/vlc_escape_first.v",
    "rtl/vlc_input.v",
    "rtl/vlc_input_header_buffer.v",
    "rtl/vlc_input_skid.v",
    "rtl/vlc_lane.v",
    "rtl/vlc_lane_code_rom.v",
    "rtl/vlc_lane_escape_rom.v",
    "rtl/vlc_lane_level_rom.v",
    "rtl/vlc_lane_run_rom.v",
    "rtl/vlc_lane_size_rom.v",
    "rtl/vlc_output.v",
    "rtl/vlc_packer.v",
    "rtl/vlc_packer_fifo.v",
    "rtl/vlc_packer_header.v",
    "rtl/vlc_packer_merge.v",
    "rtl/vlc_packer_queue.v",
    "rtl/vlc_packer_status.v",
    "rtl/vlc_scan.v",
    "rtl/vlc_scan_rom.v",
    "rtl/vlc_scan_search.v",
    "rtl/vlc_stall.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vc1_vlc_tb",
    "files": [
      "tb/vc1_vlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codes_a",
      "+test=codes_b",
      "+test=escape",
      "+test=bitplane",
      "+test=bigplane",
      "+test=fifo",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=mixed",
      "+test=tiny"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vc1_vlc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vc1_vlc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SMPTE 421M-2006, VC-1 Compressed Video Bitstream Format and Decoding Process"
    ]
  }
}
