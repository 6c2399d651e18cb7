#!/bin/bash
# Unit testbenches, each run in Icarus Verilog and failing on any mismatch.
# Usage: tests/unit/run.sh [output directory]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p "$out"
cd "$root"

cells="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
failures=0

if ! python3 tests/unit/gcm_vectors.py "$out/gcm.hex" "$out/aes.hex"; then
  echo "FAIL vector generation"
  exit 1
fi

# name, iverilog options and sources, then plusargs after --
run() {
  local name=$1
  shift
  local sources=()
  while [ "$1" != "--" ]; do
    sources+=("$1")
    shift
  done
  shift
  local log="$out/$name.log"
  # the kit models use edge paths with ifnone, which iverilog skips with a notice
  if ! iverilog -g2005 -o "$out/$name.vvp" "${sources[@]}" 2> "$out/$name.compile"; then
    cat "$out/$name.compile"
    echo "FAIL $name: compile"
    failures=$((failures + 1))
    return
  fi
  grep -v "sorry: ifnone" "$out/$name.compile"
  vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
  if grep -q "^PASS" "$log" && ! grep -q "FAIL" "$log"; then
    grep "^PASS" "$log"
  else
    grep -m 10 "FAIL" "$log" || tail -5 "$log"
    echo "FAIL $name"
    failures=$((failures + 1))
  fi
}

run aes256_ctr tests/unit/aes256_ctr_tb.v rtl/aes256_ctr.v rtl/aes_sbox.v -- +vectors="$out/aes.hex"
run aes256_ctr_latency tests/unit/aes256_ctr_latency_tb.v rtl/aes256_ctr.v rtl/aes_sbox.v -- +vectors="$out/aes.hex"
for digit in 19 24 27 32; do
  run ghash_$digit -P ghash_tb.DIGIT=$digit tests/unit/ghash_tb.v rtl/ghash.v rtl/aes256_ctr.v rtl/aes_sbox.v -- +vectors="$out/gcm.hex"
done
run port_clock tests/unit/port_clock_tb.v rtl/port_clock.v rtl/clock_mux.v $cells --
run mac_ingress tests/unit/mac_ingress_tb.v rtl/mac_ingress.v rtl/port_clock.v rtl/clock_mux.v $cells --
run mac_ingress_stall tests/unit/mac_ingress_stall_tb.v rtl/mac_ingress.v rtl/port_clock.v rtl/clock_mux.v $cells --
run sram tests/unit/sram_tb.v tests/unit/sram_models.v rtl/sram_256x256.v rtl/sram_256x128.v --
run wrappers tests/unit/wrappers_tb.v rtl/clock_mux.v rtl/clock_gate.v rtl/sync_cell.v $cells --

run hash_lookup tests/unit/hash_lookup_tb.v rtl/hash_lookup.v rtl/lookup_crc8.v rtl/round_robin_arbiter.v rtl/sram_256x256.v tests/unit/sram_models.v --
run key_dist tests/unit/key_dist_tb.v rtl/key_dist.v rtl/prefix_adder.v rtl/sram_256x256.v tests/unit/sram_models.v --
run replay_check tests/unit/replay_check_tb.v rtl/replay_check.v rtl/round_robin_arbiter.v rtl/prefix_adder.v rtl/sram_256x128.v tests/unit/sram_models.v --

run reg_ring tests/unit/reg_ring_tb.v rtl/reg_ring.v rtl/ring_request.v rtl/ring_scoreboard.v rtl/ring_counters.v rtl/sync_cell.v rtl/clock_gate.v $cells --
run merger tests/unit/merger_tb.v rtl/merger.v rtl/merger_lane.v rtl/clock_gate.v $cells --
run realigner_stream tests/unit/realigner_stream_tb.v rtl/realigner.v rtl/shift_queue.v rtl/small_fifo.v rtl/clock_gate.v $cells --

if [ $failures -ne 0 ]; then
  echo "unit tests: $failures failed"
  exit 1
fi
echo "unit tests: all passed"

# port partition with a stand-in for the top, on frames from gen_port_frames.py
if ! python3 tests/unit/gen_port_frames.py "$out/port_frames"; then
  echo "FAIL letaba_port: frame generation"
  exit 1
fi
port_rtl="rtl/letaba_port.v rtl/frame_parser.v rtl/sa_client.v rtl/gcm_sequencer.v rtl/realigner.v rtl/shift_queue.v rtl/small_fifo.v rtl/aes256_ctr.v rtl/aes_sbox.v rtl/ghash.v rtl/port_clock.v rtl/mac_ingress.v rtl/clock_gate.v rtl/clock_mux.v"
run letaba_port tests/unit/letaba_port_tb.v $port_rtl $cells -- +dir="$out/port_frames"
run letaba_port_backpressure tests/unit/letaba_port_tb.v $port_rtl $cells -- +dir="$out/port_frames" +ready_mode=1 +seed=5
if [ $failures -ne 0 ]; then
  echo "letaba_port: $failures failed"
  exit 1
fi
