{
  "top": "baskunchak_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/ldpc_code_pkg.sv",
    "rtl/bch_pkg.sv",
    "rtl/analyzer.sv",
    "rtl/baskunchak_fec.sv",
    "rtl/bch_decoder.sv",
    "rtl/bch_solver.sv",
    "rtl/bch_syndrome.sv",
    "rtl/chien_search.sv",
    "rtl/circulant_rotator.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_control.sv",
    "rtl/engine_figures.sv",
    "rtl/flip_vote.sv",
    "rtl/frame_stores.sv",
    "rtl/framer.sv",
    "rtl/gf_multiply.sv",
    "rtl/histogram.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_input.sv",
    "rtl/ldpc_engine.sv",
    "rtl/payload_output.sv",
    "rtl/popcount.sv",
    "rtl/record_fifo.sv",
    "rtl/record_output.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_core_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/shift_table.sv",
    "rtl/sram_frame.sv",
    "rtl/sram_histogram.sv",
    "rtl/sram_record.sv",
    "rtl/store_control.sv",
    "rtl/sync_bit.sv",
    "rtl/syndrome_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_lane",
      "period_ns": 5.767,
      "target_ns": 5.767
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
      "port": "rst_lane_n",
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
    "top": "baskunchak_fec_tb",
    "files": [
      "tb/fec_bench_pkg.sv",
      "tb/baskunchak_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/l8"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/l8",
      "+test=framing:cut_records +cases=tests/cases/l8",
      "+test=lane_reset +cases=tests/cases/l8",
      "+test=core_reset:lane_core_reset +cases=tests/cases/l8",
      "+test=idle_reset +cases=tests/cases/l8",
      "+test=ring_reset +cases=tests/cases/l8",
      "+test=ring:ring_core_reset +cases=tests/cases/l8",
      "+test=record_full +cases=tests/cases/l8",
      "+test=drops:drop_records +cases=tests/cases/l8",
      "+test=core_reset +seed=2 +lane_ns=6.1 +ring_ns=12.9 +cases=tests/cases/l8",
      "+test=ring:ring_core_reset +seed=3 +ring_ns=7.3 +cases=tests/cases/l8",
      "+test=lane_reset:lane_core_reset +seed=4 +lane_ns=5.2 +cases=tests/cases/l8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Howland, Algorithms and Architectures for Low-Density Parity-Check Codecs, University of Adelaide, 2001"
    ]
  }
}
