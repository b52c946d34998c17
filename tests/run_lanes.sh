#!/bin/sh
# Record intervals at every lane count

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/lanes}
jobs=${JOBS:-4}
failed=0

# The workload runs at the lane counts that are not laid out (the layout's own runs in the bench),
# and the interval cases at all three
laid=$(sed -n 's/^ *parameter LANES = \([0-9][0-9]*\)$/\1/p' "$root/rtl/mdu.v" | head -n 1)
if [ -z "$laid" ]; then
    echo "run_lanes: FAIL, no default LANES found in rtl/mdu.v"
    exit 1
fi
interval_cases="intra_pass_1 intra_pass_2 intra_pass_3 intra_pass_4 intra_pass_5 intra_pass_6 intra_pass_7
intra_pass_8 passes_1_4 passes_2_4 reads_3_4"
echo "run_lanes: LANES $laid is laid out; the workload runs at the others, the interval cases at 2, 4 and 8"

# Run at the revision that the bench runs of design.json give
revision=$(sed -n 's/.*+revision=\([0-9][0-9]*\).*/\1/p' "$root/design.json" | head -n 1)
if [ -z "$revision" ]; then
    echo "run_lanes: FAIL, no +revision in the bench runs of design.json"
    exit 1
fi

# A known interval miss stands in signoff/pending, under lanesN for every case at N lanes
# or under lanesN-CASE for one case
pending=$root/signoff/pending
listed() {
    grep -q "^lanes$1[[:space:]]" "$pending" 2>/dev/null || grep -q "^lanes$1-$2[[:space:]]" "$pending" 2>/dev/null
}
missed=" "

for lanes in 2 4 8; do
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

    # Build the copy once against the RTL and the memory and cell models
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

    cases=$interval_cases
    [ "$lanes" != "$laid" ] && cases="workload $cases"
    for case in $cases; do
        log=$dir/$case.log

        # Run from the project root, where the case files are found, with gapless inputs and dec_ready high
        echo "lanes $lanes $case: running"
        (cd "$root" && timeout 600 "$dir/obj/sim" +test=workload +case="$case" +revision="$revision" \
            +period_ns=13.333) > "$log" 2>&1
        status=$?
        seen=$(sed -n 's/^FIGURE lanes \([0-9][0-9]*\)$/\1/p' "$log")
        interval=$(sed -n 's/^FIGURE mb_interval_cycles \([0-9][0-9]*\)$/\1/p' "$log")
        verdict=$(grep '^BENCH ' "$log" | tail -n 1)
        others=$(grep '^ERROR' "$log" | grep -v 'longest macroblock interval [0-9]* cycles exceeds the limit' \
            | head -n 1)

        # Judge the figures, then the bench's other checks, which no row of signoff/pending excuses
        miss=""
        fault=""
        if [ "$status" = 124 ]; then
            fault="the run timed out (see $log)"
        elif [ -n "$others" ]; then
            fault="$others (see $log)"
        elif [ "$seen" != "$lanes" ]; then
            fault="STATUS reports ${seen:-no} lanes (see $log)"
        elif [ -z "$interval" ]; then
            fault="no interval figure (see $log)"
        elif [ "$interval" -gt "$limit" ]; then
            miss="$interval cycles between records exceeds the limit of $limit"
        elif [ "$verdict" != "BENCH PASS" ]; then
            fault="${verdict:-no verdict} (see $log)"
        fi

        # Count a miss unless signoff/pending lists it
        if [ -n "$fault" ]; then
            echo "lanes $lanes $case: FAIL, $fault"
            failed=1
        elif [ -z "$miss" ]; then
            echo "lanes $lanes $case: PASS, $interval cycles between records, limit $limit"
        elif listed "$lanes" "$case"; then
            echo "lanes $lanes $case: MISS, $miss (listed in signoff/pending)"
            missed="$missed$lanes $lanes-$case "
        else
            echo "lanes $lanes $case: FAIL, $miss"
            failed=1
        fi
    done
done

# Keep no row under which nothing fails
for key in $(sed -n 's/^lanes\([^[:space:]]*\).*/\1/p' "$pending" 2>/dev/null); do
    case "$missed" in
        *" $key "*) ;;
        *)
            echo "run_lanes: FAIL, signoff/pending lists lanes$key, under which nothing misses"
            failed=1
            ;;
    esac
done

if [ "$failed" != 0 ]; then
    echo "run_lanes: FAIL"
    exit 1
fi
echo "run_lanes: PASS"
