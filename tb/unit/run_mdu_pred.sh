#!/bin/sh
# Prediction former testbench runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/mdu_pred}
rtl=${RTL_DIR:-$root/rtl}
lanes_list=${LANES_LIST:-2 4 8}
sources="$root/tb/unit/mdu_pred_tb.sv $rtl/mdu_pred.v $rtl/mdu_pred_line.v $rtl/mdu_pred_out.v
         $rtl/mdu_pred_ports.v $rtl/mdu_pred_ring.v $rtl/mdu_pred_units.v $rtl/mdu_sram_512x32.v
         $rtl/mdu_sram_256x32.v $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
         $root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
failures=0
runs=0

mkdir -p "$build"

# Build one simulator for each lane count
for lanes in $lanes_list; do
    echo "building LANES=$lanes"
    if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -GLANES=$lanes --top-module mdu_pred_tb -Mdir "$build/lanes$lanes" $sources \
            > "$build/build_lanes$lanes.log" 2>&1; then
        echo "FAIL: build for LANES=$lanes, see $build/build_lanes$lanes.log"
        exit 1
    fi
done

# Run every test at every lane count; only a BENCH PASS line with exit status 0 counts
for lanes in $lanes_list; do
    for test in random static worst reset; do
        for seed in 1 2; do
            runs=$((runs + 1))
            name="lanes${lanes}_${test}_seed$seed"
            log="$build/$name.log"
            timeout 900 "$build/lanes$lanes/Vmdu_pred_tb" +test=$test +seed=$seed > "$log" 2>&1
            status=$?
            if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
                echo "pass  $name"
            else
                failures=$((failures + 1))
                echo "FAIL  $name (exit $status), see $log"
                grep -m 5 -E 'ERROR|%Error' "$log"
            fi
        done
    done
done

echo "$runs runs, $failures failed"
[ $failures -eq 0 ]
