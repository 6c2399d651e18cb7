{
  "top": "letaba_decap",
  "files": [
    "rtl/aes256_ctr.v",
    "rtl/aes_sbox.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset.v",
    "rtl/frame_parser.v",
    "rtl/gcm_sequencer.v",
    "rtl/ghash.v",
    "rtl/hash_lookup.v",
    "rtl/key_dist.v",
    "rtl/letaba_decap.v",
    "rtl/letaba_port.v",
    "rtl/lookup_crc8.v",
    "rtl/mac_ingress.v",
    "rtl/merger.v",
    "rtl/merger_lane.v",
    "rtl/pass_through.v",
    "rtl/port_clock.v",
    "rtl/prefix_adder.v",
    "rtl/realigner.v",
    "rtl/reg_ring.v",
    "rtl/replay_check.v",
    "rtl/ring_counters.v",
    "rtl/ring_request.v",
    "rtl/ring_scoreboard.v",
    "rtl/round_robin_arbiter.v",
    "rtl/sa_client.v",
    "rtl/shift_queue.v",
    "rtl/small_fifo.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x256.v",
    "rtl/sync_cell.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "letaba_decap_tb",
    "files": [
      "tb/letaba_decap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_esp",
      "+test=line_rate",
      "+test=macsec",
      "+test=esp",
      "+test=errors",
      "+test=replay",
      "+test=install",
      "+test=read_buffer",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=divider"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "letaba_port"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
