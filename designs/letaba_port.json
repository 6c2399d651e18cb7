{
  "top": "letaba_port",
  "files": [
    "rtl/aes256_ctr.v",
    "rtl/aes_sbox.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/frame_parser.v",
    "rtl/gcm_sequencer.v",
    "rtl/ghash.v",
    "rtl/letaba_port.v",
    "rtl/mac_ingress.v",
    "rtl/port_clock.v",
    "rtl/realigner.v",
    "rtl/sa_client.v",
    "rtl/shift_queue.v",
    "rtl/small_fifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "letaba_decap_tb",
    "files": [
      "rtl/clock_reset.v",
      "rtl/hash_lookup.v",
      "rtl/key_dist.v",
      "rtl/letaba_decap.v",
      "rtl/lookup_crc8.v",
      "rtl/merger.v",
      "rtl/merger_lane.v",
      "rtl/pass_through.v",
      "rtl/prefix_adder.v",
      "rtl/reg_ring.v",
      "rtl/replay_check.v",
      "rtl/ring_counters.v",
      "rtl/ring_request.v",
      "rtl/ring_scoreboard.v",
      "rtl/round_robin_arbiter.v",
      "rtl/sram_256x128.v",
      "rtl/sram_256x256.v",
      "rtl/sync_cell.v",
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
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [],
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
