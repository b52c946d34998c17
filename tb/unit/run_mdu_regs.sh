#!/bin/sh
# Register file testbench runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/mdu_regs}
rtl=${RTL_DIR:-$root/rtl}
sources="$root/tb/unit/mdu_regs_tb.sv $rtl/mdu_test.v $rtl/mdu_regs.v $rtl/mdu_regs_apb.v
         $rtl/mdu_regs_core.v $rtl/mdu_rev_id.v $rtl/mdu_sync.v $rtl/mdu_reset_sync.v
         $root/tb/cells/sky130_fd_sc_hd__conb_1.v"
failures=0
runs=0

mkdir -p "$build"

# Build one simulator for each lane count
for lanes in 2 4 8; do
    echo "building LANES=$lanes"
    if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -GLANES=$lanes --top-module mdu_regs_tb -Mdir "$build/lanes$lanes" $sources \
            > "$build/build_lanes$lanes.log" 2>&1; then
        echo "FAIL: build for LANES=$lanes, see $build/build_lanes$lanes.log"
        exit 1
    fi
done

# Run one case; only a PASS line with exit status 0 counts
run() {
    lanes=$1
    name=$2
    shift 2
    runs=$((runs + 1))
    log="$build/$name.log"
    "$build/lanes$lanes/Vmdu_regs_tb" "$@" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^\[regs\] PASS' "$log"; then
        echo "pass  $name"
    else
        failures=$((failures + 1))
        echo "FAIL  $name (exit $status), see $log"
        grep -m 5 -E 'ERROR|Assertion|%Error' "$log"
    fi
}

# Specified clocks at several phase offsets
seed=1
for phase in 0 3.1 7.7 12.9 17.3; do
    run 4 "lanes4_pclk20_phase$phase" +verilator+seed+$seed +pclk_phase_ns=$phase
    seed=$((seed + 1))
done

# Other lane counts
run 2 lanes2_pclk20 +verilator+seed+11 +pclk_phase_ns=5.3
run 8 lanes8_pclk20 +verilator+seed+12 +pclk_phase_ns=9.1

# Other clock ratios, which close the margins of the reset rules
# pclk at 7.3 ns exercises the APB side's wait after its reset, 60 ns the core's.
run 4 lanes4_pclk7.3 +verilator+seed+21 +pclk_ns=7.3 +pclk_phase_ns=2.2
run 4 lanes4_pclk13.333 +verilator+seed+22 +pclk_ns=13.333 +pclk_phase_ns=4.4
run 4 lanes4_pclk60 +verilator+seed+23 +pclk_ns=60 +pclk_phase_ns=11.0
run 4 lanes4_pclk150 +verilator+seed+24 +pclk_ns=150 +pclk_phase_ns=37.0

echo "$runs runs, $failures failed"
[ $failures -eq 0 ]
