#!/bin/sh
# Transform and scan buffer testbench runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/mdu_transform}
cells="$root/tb/cells/sky130_fd_sc_hd__sdlclkp_1.v $root/rtl/mdu_clock_gate.v"
units="$root/rtl/mdu_dct_engine.v $root/rtl/mdu_dct_transpose.v $root/rtl/mdu_dct.v $root/rtl/mdu_scan.v"
failures=0
runs=0

mkdir -p "$build"

# Build both benches for each lane count; the latch warning is the clock-gate cell model's
for lanes in 2 4 8; do
    echo "building LANES=$lanes"
    if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-LATCH \
            -GLANES=$lanes --top-module mdu_dct_engine_tb -Mdir "$build/dct_engine$lanes" \
            "$root/rtl/mdu_dct_engine.v" "$root/tb/unit/mdu_dct_engine_tb.sv" \
            > "$build/build_engine$lanes.log" 2>&1; then
        echo "FAIL: engine bench build for LANES=$lanes, see $build/build_engine$lanes.log"
        exit 1
    fi
    if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-LATCH \
            -GLANES=$lanes --top-module mdu_transform_tb -Mdir "$build/transform$lanes" \
            $cells $units "$root/tb/unit/mdu_transform_tb.sv" \
            > "$build/build_transform$lanes.log" 2>&1; then
        echo "FAIL: transform bench build for LANES=$lanes, see $build/build_transform$lanes.log"
        exit 1
    fi
done

# Run one case; only a PASS line with exit status 0 counts
run() {
    bench=$1
    lanes=$2
    seed=$3
    runs=$((runs + 1))
    name="${bench}_lanes${lanes}_seed$seed"
    log="$build/$name.log"
    "$build/$bench$lanes/Vmdu_${bench}_tb" +seed=$seed > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS ' "$log"; then
        echo "pass  $name"
    else
        failures=$((failures + 1))
        echo "FAIL  $name (exit $status), see $log"
        grep -m 5 -E 'Error|FAIL' "$log"
    fi
}

for lanes in 2 4 8; do
    run dct_engine $lanes 1
    for seed in 1 2 3; do
        run transform $lanes $seed
    done
done

echo "$runs runs, $failures failed"
[ $failures -eq 0 ]
