#!/bin/sh
# Workload throughput at 2 and 8 lanes

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/lanes}
jobs=${JOBS:-4}
failed=0

for lanes in 2 8; do
    dir=$build/lanes$lanes
    limit=$((2560 / lanes + 80))
    rm -rf "$dir"
    mkdir -p "$dir"

    # Copy the bench with the lane count set on its one instance of the unit
    sed "s/^  mdu dut (/  mdu #(.LANES($lanes)) dut (/" "$root/tb/mdu_tb.sv" > "$dir/mdu_tb.sv"
    if [ "$(grep -c "^  mdu #(.LANES($lanes)) dut (" "$dir/mdu_tb.sv")" != 1 ]; then
        echo "lanes $lanes: FAIL, no single instance of the unit found in tb/mdu_tb.sv"
        failed=1
        continue
    fi

    # Build the copy against the RTL and the memory and cell models
    echo "lanes $lanes: building in $dir"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        -I"$root/tb" --top mdu_tb --Mdir "$dir/obj" -o sim \
        "$dir/mdu_tb.sv" "$root"/rtl/*.v "$root"/tb/models/*.v "$root"/tb/cells/*.v \
        > "$dir/build.log" 2>&1; then
        grep -m 10 '%Error' "$dir/build.log"
        echo "lanes $lanes: FAIL, the build stopped (see $dir/build.log)"
        failed=1
        continue
    fi

    # Run the workload from the project root, where the case files are found
    echo "lanes $lanes: running the workload"
    (cd "$root" && "$dir/obj/sim" +test=workload +case=workload +period_ns=13.333) > "$dir/run.log" 2>&1
    grep '^FIGURE ' "$dir/run.log"
    seen=$(sed -n 's/^FIGURE lanes \([0-9][0-9]*\)$/\1/p' "$dir/run.log")
    interval=$(sed -n 's/^FIGURE mb_interval_cycles \([0-9][0-9]*\)$/\1/p' "$dir/run.log")
    verdict=$(grep '^BENCH ' "$dir/run.log" | tail -n 1)

    # Judge the figures and the bench's own verdict
    if [ "$seen" != "$lanes" ]; then
        echo "lanes $lanes: FAIL, STATUS reports ${seen:-no} lanes"
        failed=1
    elif [ -z "$interval" ]; then
        echo "lanes $lanes: FAIL, no interval figure (see $dir/run.log)"
        failed=1
    elif [ "$interval" -gt "$limit" ]; then
        echo "lanes $lanes: FAIL, $interval cycles between records exceeds the limit of $limit"
        failed=1
    elif [ "$verdict" != "BENCH PASS" ]; then
        echo "lanes $lanes: FAIL, ${verdict:-no verdict} (see $dir/run.log)"
        failed=1
    else
        echo "lanes $lanes: PASS, $interval cycles between records, limit $limit"
    fi
done

if [ "$failed" != 0 ]; then
    echo "run_lanes: FAIL"
    exit 1
fi
echo "run_lanes: PASS"
