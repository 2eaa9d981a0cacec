#!/bin/sh
# Build and run the partition unit testbenches in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_probe
unit=$root/tests/unit
seed=${SEED:-1}
mkdir -p "$out"

common="$root/rtl/common/apus_pkg.sv $root/rtl/common/clock_gate.sv $root/rtl/common/sram_256x128.sv"
common="$common $root/rtl/common/march_c.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram_256x128.sv"

# Take the partition's files from its design description
probe=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("designs/apus_probe.json"))["files"]))')
probe=$(for file in $probe; do printf '%s ' "$root/$file"; done)
models="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram_256x128.sv"
refs="$unit/front_ref_pkg.sv $unit/probe_model_pkg.sv $unit/probe_table_harness.sv"

build() {
  bench=$1
  shift
  echo "== $bench: building"
  verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module "$bench" -Mdir "$out/$bench" "$@" > "$out/$bench.build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out/$bench.build.log"; echo "== $bench: build failed"; exit 1; }
}

run() {
  bench=$1
  shift
  echo "== $bench: running $*"
  "$out/$bench/V$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" | tee "$out/$bench.log" | grep -v "^- "
  grep -q "^$bench: PASS" "$out/$bench.log"
}

build probe_march_tb $common "$unit/probe_march_tb.sv"
run probe_march_tb

build probe_table_tb $models $probe $refs "$unit/probe_table_tb.sv"
run probe_table_tb +seed="$seed" +rows=4
run probe_table_tb +seed="$seed" +rows=2
run probe_table_tb +seed="$seed" +rows=16

build probe_partition_tb $models $probe $refs "$unit/probe_partition_tb.sv"
run probe_partition_tb +seed="$seed"

echo "== all partition benches passed"
