{
  "top": "edec",
  "files": [
    "build/eco2/src/rtl/edec_pkg.sv",
    "build/eco2/src/rtl/edec_sync.sv",
    "build/eco2/src/rtl/edec_reset_sync.sv",
    "build/eco2/src/rtl/edec_clock_gate.sv",
    "build/eco2/src/rtl/edec_sram_64x256.sv",
    "build/eco2/src/rtl/edec_sram_256x64.sv",
    "build/eco2/src/rtl/edec_packet_reset.sv",
    "build/eco2/src/rtl/edec_packet_fabric.sv",
    "build/eco2/src/rtl/edec_packet_crossing.sv",
    "build/eco2/src/rtl/edec_packet_room.sv",
    "build/eco2/src/rtl/edec_packet_fifo.sv",
    "build/eco2/src/rtl/edec_packet_parse.sv",
    "build/eco2/src/rtl/edec_packet_status.sv",
    "build/eco2/src/rtl/edec_packet.sv",
    "build/eco2/src/rtl/edec_table_window.sv",
    "build/eco2/src/rtl/edec_table.sv",
    "build/eco2/src/rtl/edec_lane_hybrid.sv",
    "build/eco2/src/rtl/edec_copy.sv",
    "build/eco2/src/rtl/edec_lane.sv",
    "build/eco2/src/rtl/edec_output_stream.sv",
    "build/eco2/src/rtl/edec_output.sv",
    "build/eco2/src/rtl/edec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "edec_tb",
    "files": [
      "build/eco2/src/tb/edec_tb_cut_cases.sv",
      "build/eco2/src/tb/edec_tb_dma.sv",
      "build/eco2/src/tb/edec_tb_receiver.sv",
      "build/eco2/src/tb/edec_tb_cut.sv",
      "build/eco2/src/tb/edec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=codes",
      "+test=lz77",
      "+test=errors",
      "+test=modes",
      "+test=stalls +seed=1",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1",
      "+test=refused",
      "+test=noroom",
      "+test=cut +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/edec_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/edec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tokens_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
