#!/bin/sh
# usage: tests/scan_shift/run.sh [port|top] [partition netlist] [top netlist]
# SIM=icarus runs Icarus Verilog instead of Verilator
set -e
cd "$(dirname "$0")/../.."
levels=${1:-port top}
port_netlist=${2:-build/letaba_port/final.v}
top_netlist=${3:-build/letaba_decap/final.v}
out=${OUT:-build/tests/scan_shift}
sim=${SIM:-verilator}

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

for level in $levels; do
  case $level in
    port) dut=letaba_port; chains=8; defines=""; netlists="$port_netlist"; hierarchy="" ;;
    top) dut=letaba_decap; chains=40; defines="RING_CLK"; netlists="$top_netlist $port_netlist"
      hierarchy="--hierarchical tests/scan_shift/hierarchy.vlt" ;;
    *) fail "unknown level $level" ;;
  esac
  for netlist in $netlists; do
    [ -s "$netlist" ] || fail "missing netlist $netlist"
  done
  dir=$out/$level
  mkdir -p $dir
  echo "$level: $netlists"

  python3 tests/scan_shift/kit_models.py --models $dir/cells.v --cells $dir/cells.json \
    $netlists tests/unit/sram_models.v || fail "$level: cell models"
  python3 tests/scan_shift/scan_chains.py --top $dut --cells $dir/cells.json --table $dir/chains.txt \
    $netlists || fail "$level: chain trace"

  sources="tests/scan_shift/scan_shift_tb.v $dir/cells.v tests/unit/sram_models.v $netlists"
  if [ "$sim" = icarus ]; then
    iverilog -g2012 -o $dir/sim -s scan_shift_tb -DDUT=$dut -DCHAINS=$chains ${defines:+-D$defines} \
      $sources > $dir/compile.log 2>&1 || { tail -20 $dir/compile.log; fail "$level: compile"; }
    run="vvp -n $dir/sim"
  else
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
      +define+DUT=$dut +define+CHAINS=$chains ${defines:++define+$defines} -Mdir $dir/obj -o scan_shift \
      $hierarchy $sources > $dir/compile.log 2>&1 || { tail -20 $dir/compile.log; fail "$level: compile"; }
    run="$dir/obj/scan_shift +verilator+quiet"
  fi

  $run +chains=$dir/chains.txt > $dir/result.log 2>&1 || true
  cat $dir/result.log
  grep -q "^SHIFT PASS" $dir/result.log || fail "$level: shift"
done
echo "SCAN SHIFT PASS"
