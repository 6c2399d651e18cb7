#!/usr/bin/env bash
set -u

port=${1:-build/signoff/letaba_port}
top=${2:-build/signoff/letaba_decap}
work=${OWN_CHECKS_DIR:-build/own_checks}
scripts=$(dirname "$0")
mkdir -p "$work"
failed=0

# one line a check: its status, then its figures
report() {
  if [ "$1" -eq 0 ]; then echo "PASS $2"; else failed=1; echo "FAIL $2"; fi
}

# flat timing, one session a mode and corner
for mode in func shift; do
  for corner in SS FF; do
    log=$work/flat_${mode}_$corner.log
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_LEVEL=flat FLAT_PORT_OUT=$port FLAT_TOP_OUT=$top \
      FLAT_REPORT=$work/flat_${mode}_$corner.rpt FLAT_THREADS=4 \
      sta -no_splash -threads 4 -exit "$scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    slack=$(grep -h '^setup: wns\|^hold: wns' "$log" | sed 's/ tns.*//' | paste -sd, -)
    error=$(grep -h '^FLAT-ERROR' "$log" | head -1 | sed 's/^FLAT-ERROR: //')
    if [ -n "$error" ]; then
      figure=$error
    elif [ -z "$slack" ]; then
      figure="no slack found"
      status=2
    else
      figure="$slack, $(grep -c '^FLAT-FAIL' "$log") misses"
    fi
    report $status "flat_timing $mode $corner: $figure ($log)"
  done
done

# SLVT share
line=$(python3 "$scripts/slvt_share.py" "$port" "$top" 2>&1)
status=$?
report $status "slvt_share: $(echo "$line" | sed 's/^slvt_share: //' | paste -sd';' -)"

# static IR drop of both levels
line=$(python3 "$scripts/ir_sum.py" "$port" "$top" 2>&1)
status=$?
report $status "ir_sum: $(echo "$line" | sed 's/^ir_sum: //' | paste -sd';' -)"

exit $failed
