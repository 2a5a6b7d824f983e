#!/bin/sh
# Unit bench of the access-address error limit on a patched copy: run.sh SOURCE [SEED...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
source=$(cd "${1:?source folder of the patched copy}" && pwd)
shift
seeds=${*:-1 2 3}
out=$(dirname "$source")/unit
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
  --x-assign unique --x-initial unique -j 2 --top-module access_limit_tb -Mdir "$out/obj" -o tb \
  "$source/rtl/blerx_sync.sv" "$source/rtl/register_file.sv" "$source/rtl/lane_access_match.sv" \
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
