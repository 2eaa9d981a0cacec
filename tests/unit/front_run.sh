#!/bin/sh
# Build and run the front-end unit testbenches in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_front
rtl="$root/rtl/common/apus_pkg.sv $root/rtl/common/clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv"
rtl="$rtl $root/rtl/probe/normalize.sv $root/rtl/probe/hash.sv"
seed=${SEED:-1}
mkdir -p "$out"

for bench in front_normalize_tb front_hash_tb; do
  echo "== $bench: building"
  verilator --binary --timing -j 4 -Wno-fatal --top-module "$bench" -Mdir "$out/$bench" \
    $rtl "$root/tests/unit/front_ref_pkg.sv" "$root/tests/unit/$bench.sv" > "$out/$bench.build.log" 2>&1
  echo "== $bench: running with seed $seed"
  "$out/$bench/V$bench" +verilator+seed+"$seed" | tee "$out/$bench.log" | grep -v "^- "
  grep -q "^PASS $bench" "$out/$bench.log"
done
echo "== all front-end benches passed"
