#!/bin/sh
# Workload throughput at the lane counts that are not laid out

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/lanes}
jobs=${JOBS:-4}
failed=0

# Every lane count but the one that is laid out (the top's default)
laid=$(sed -n 's/^ *parameter LANES = \([0-9][0-9]*\)$/\1/p' "$root/rtl/mdu.v" | head -n 1)
if [ -z "$laid" ]; then
    echo "run_lanes: FAIL, no default LANES found in rtl/mdu.v"
    exit 1
fi
echo "run_lanes: LANES $laid is laid out; running the others"

# A known miss stands in signoff/pending under the key lanesN
pending() {
    grep -q "^lanes$1[[:space:]]" "$root/signoff/pending" 2>/dev/null
}

for lanes in 2 4 8; do
    [ "$lanes" = "$laid" ] && continue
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
    miss=""
    if [ "$seen" != "$lanes" ]; then
        miss="STATUS reports ${seen:-no} lanes"
    elif [ -z "$interval" ]; then
        miss="no interval figure (see $dir/run.log)"
    elif [ "$interval" -gt "$limit" ]; then
        miss="$interval cycles between records exceeds the limit of $limit"
    elif [ "$verdict" != "BENCH PASS" ]; then
        miss="${verdict:-no verdict} (see $dir/run.log)"
    fi

    # Count a miss unless signoff/pending lists it, and never keep a row that no longer fails
    if [ -z "$miss" ]; then
        echo "lanes $lanes: PASS, $interval cycles between records, limit $limit"
        if pending "$lanes"; then
            echo "lanes $lanes: FAIL, signoff/pending lists lanes$lanes although it passes"
            failed=1
        fi
    elif pending "$lanes"; then
        echo "lanes $lanes: MISS, $miss (listed in signoff/pending)"
    else
        echo "lanes $lanes: FAIL, $miss"
        failed=1
    fi
done

if [ "$failed" != 0 ]; then
    echo "run_lanes: FAIL"
    exit 1
fi
echo "run_lanes: PASS"
