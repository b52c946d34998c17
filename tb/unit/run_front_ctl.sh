#!/bin/sh
# Front-end control testbench runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/front_ctl}
rtl=${RTL_DIR:-$root/rtl}
sources="$root/tb/unit/tb_front_ctl.sv $rtl/mdu_seq.v $rtl/mdu_cur_in.v $rtl/mdu_mv_in.v $rtl/mdu_refill.v
         $rtl/mdu_refill_pair.v $rtl/mdu_sram_256x32.v $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
failures=0
runs=0

mkdir -p "$build"

# Build and run once for each lane count; only a PASS line with exit status 0 counts
for lanes in ${LANES_LIST:-2 4 8}; do
    runs=$((runs + 1))
    name="front_ctl_lanes$lanes"
    log="$build/$name.log"
    echo "building LANES=$lanes"
    if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -GLANES=$lanes --top-module tb_front_ctl -Mdir "$build/lanes$lanes" $sources \
            > "$build/build_lanes$lanes.log" 2>&1; then
        failures=$((failures + 1))
        echo "FAIL  $name: does not build, see $build/build_lanes$lanes.log"
        continue
    fi
    timeout 900 "$build/lanes$lanes/Vtb_front_ctl" > "$log" 2>&1
    status=$?
    grep -E '^rate' "$log" | sed 's/^/    /'
    if [ $status -eq 0 ] && grep -q '^PASS tb_front_ctl' "$log"; then
        echo "pass  $name"
    else
        failures=$((failures + 1))
        echo "FAIL  $name (exit $status), see $log"
        grep -m 5 -E 'ERROR|FAIL|%Error' "$log"
    fi
done

echo "$runs runs, $failures failed"
[ $failures -eq 0 ]
