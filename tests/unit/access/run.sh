#!/bin/sh
# Unit bench of the access-address error limit with the register file: run.sh [SEED...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/access
seeds=${*:-1 2 3}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
  --x-assign unique --x-initial unique -j 2 --top-module access_limit_tb -Mdir "$out/obj" -o tb \
  "$root/rtl/blerx_sync.sv" "$root/rtl/register_file.sv" "$root/rtl/lane_access_match.sv" \
  "$here/access_limit_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "BUILD FAILED"; exit 1; }

failures=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  if timeout 300 "$out/obj/tb" +seed=$seed +verilator+seed+$seed > "$log" 2>&1 && tail -n 20 "$log" | grep -q "^PASS$" \
      && ! grep -q "^FAIL" "$log"; then
    echo "pass seed $seed: $(grep '^RESULT checks' "$log")"
  else
    echo "FAIL seed $seed (see $log)"
    grep "^FAIL" "$log" | head -5
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] && echo "UNIT PASS" || echo "UNIT FAIL"
[ $failures -eq 0 ]
