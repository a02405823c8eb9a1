#!/bin/bash
# The mbist run of the bench with its clean MBIST start moved by 0 to 7 tck
# periods. Every lit sample in flight at the start must still match the model.
# Usage: mbist_start_timing.sh BENCH_BINARY WORK
bench=${1:?bench binary}
work=${2:?work folder}
moves="0 1 2 3 4 5 6 7"

[ -x "$bench" ] || { echo "FAIL mbist-start-timing: no bench binary $bench"; exit 1; }
[ -f tests/cases/track/params.hex ] || { echo "FAIL mbist-start-timing: run from the repository root"; exit 1; }
mkdir -p "$work"

for k in $moves; do
  prlimit --fsize=50000000 --core=0 "$bench" +verilator+seed+1 +test=mbist +period_ns=8.474 \
    +mbist_start_moves=$k > "$work/moves_$k.log" 2>&1 &
  [ $(jobs -r | wc -l) -ge 4 ] && wait -n
done
wait

failed=""
for k in $moves; do
  log="$work/moves_$k.log"
  if grep -q "^BENCH PASS" "$log"; then
    echo "moves $k: pass"
  else
    failed="$failed $k"
    echo "moves $k: FAIL"
    grep -m 3 "ERROR\|BENCH FAIL" "$log" | sed 's/^/    /'
    grep -q "^BENCH FAIL\|^ERROR" "$log" || echo "    no verdict in $log"
  fi
done

if [ -n "$failed" ]; then
  echo "FAIL mbist-start-timing: the run failed with the start moved by$failed tck periods"
  exit 1
fi
echo "PASS mbist-start-timing: the run passed at every start from 0 to 7 tck periods later"
