#!/bin/sh
# Record intervals over random pictures

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

# Judge one case (the script runs itself this way, side by side)
if [ "${1:-}" = "--case" ]; then
    name=$2
    log=$dir/$name.log
    (cd "$dir/run" && timeout "$timeout" "$dir/obj/sim" +test=workload +case="$name" +revision="$revision" \
        +period_ns=13.333) > "$log" 2>&1
    status=$?
    seen=$(sed -n 's/^FIGURE lanes \([0-9][0-9]*\)$/\1/p' "$log")
    interval=$(sed -n 's/^FIGURE mb_interval_cycles \([0-9][0-9]*\)$/\1/p' "$log")
    verdict=$(grep '^BENCH ' "$log" | tail -n 1)
    others=$(grep '^ERROR' "$log" | grep -v 'longest macroblock interval [0-9]* cycles exceeds the limit' \
        | head -n 1)

    # Place of the longest interval, where the bench gives it
    place=""
    at=$(grep '^longest interval ends at' "$log")
    if [ -n "$at" ]; then
        place=$(echo "$at" | sed -n 's/^longest interval ends at picture \([0-9][0-9]*\), macroblock (\([0-9][0-9]*\), \([0-9][0-9]*\))$/\1 \2 \3/p')
    fi

    fault=""
    if [ "$status" = 124 ]; then
        fault="the run timed out after $timeout s"
    elif [ -n "$others" ]; then
        fault="$others"
    elif [ "$seen" != "$lanes" ]; then
        fault="STATUS reports ${seen:-no} lanes"
    elif [ -z "$interval" ]; then
        fault="no interval figure"
    elif [ -n "$at" ] && [ -z "$place" ]; then
        fault="unparsed line: $at"
    elif [ "$interval" -le "$limit" ] && [ "$verdict" != "BENCH PASS" ]; then
        fault="${verdict:-no verdict}"
    elif [ "$interval" -gt "$limit" ]; then
        case "$verdict" in
            "BENCH FAIL: 1 errors, first: longest macroblock interval "*) ;;
            *) fault="${verdict:-no verdict}" ;;
        esac
    fi
    if [ -z "$fault" ] && [ "$status" != 0 ]; then
        fault="the bench exited with $status"
    fi
    if [ -n "$fault" ]; then
        echo "fault $name" > "$dir/$name.result"
        echo "lanes $lanes $name: FAIL, $fault (see $log)"
        exit 0
    fi

    # Name the two macroblocks of the interval from the generator's list
    where=""
    if [ -n "$place" ]; then
        set -- $place
        where=$(awk -v name="$name" -v picture="$1" -v position="($2,$3)" '
            function passes(count) { return count == 1 ? "1 pass" : count " passes" }
            $1 == name && $2 == picture && $6 == position {
                print "picture " picture " (" $3 ", rows " $5 "), " before " then " position " " passes($8)
                found = 1
                exit
            }
            $1 == name && $2 == picture { before = $6 " " passes($8) }
            END { if (!found) exit 1 }' "$cases/macroblocks.txt") || where="picture $1, macroblock ($2, $3)"
    fi
    echo "$interval $name${where:+ $where}" > "$dir/$name.result"
    mark="within"
    [ "$interval" -gt "$limit" ] && mark="OVER"
    echo "lanes $lanes $name: $interval cycles, $mark the limit${where:+, $where}"
    exit 0
fi

lanes=${1:-8}
seed=${SEED:-1}
count=${COUNT:-250}
pictures=${PICTURES:-4}
jobs=${JOBS:-4}
parallel=${PARALLEL:-6}
timeout=${TIMEOUT:-600}
rtl=${RTL_DIR:-$root/rtl}
bench=${BENCH:-$root/tb/mdu_tb.sv}
build=${BUILD_DIR:-$root/build/random_intervals}
limit=$((2560 / lanes + 80))
started=$(date +%s)

case "$lanes" in
    2|4|8) ;;
    *) echo "random_intervals: FAIL, LANES must be 2, 4 or 8, not $lanes"; exit 1 ;;
esac
if ! ls "$rtl"/*.v > /dev/null 2>&1 || ! [ -f "$bench" ]; then
    echo "random_intervals: FAIL, no RTL in $rtl or no bench $bench"
    exit 1
fi
rtl=$(cd "$rtl" && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)
cases=$build/seed${seed}_${count}x${pictures}
dir=$build/lanes$lanes

# Run at the revision that the bench runs of design.json give
revision=${BENCH_REVISION:-$(sed -n 's/.*+revision=\([0-9][0-9]*\).*/\1/p' "$root/design.json" | head -n 1)}
case "$revision" in
    ''|*[!0-9]*) echo "random_intervals: FAIL, no numeric +revision in design.json or BENCH_REVISION"; exit 1 ;;
esac
echo "random_intervals: lanes $lanes, limit $limit, seed $seed, $count cases of $pictures pictures, RTL $rtl, bench $bench"

# Generate the cases unless the model and generator are older than them
list=$cases/macroblocks.txt
fresh=1
for source in model/random_intervals.py model/gen_cases.py model/mdu_model.py model/mdu_tables.py; do
    [ -f "$list" ] && [ "$list" -nt "$root/$source" ] || fresh=0
done
if [ "$fresh" = 0 ]; then
    echo "random_intervals: generating $count cases in $cases"
    rm -rf "$cases"
    if ! python3 "$root/model/random_intervals.py" --out "$cases" --seed "$seed" --count "$count" \
        --pictures "$pictures" --jobs "$parallel" > "$build/generate_$(basename "$cases").log" 2>&1; then
        tail -n 5 "$build/generate_$(basename "$cases").log"
        echo "random_intervals: FAIL, the generator stopped (see $build/generate_$(basename "$cases").log)"
        exit 1
    fi
else
    echo "random_intervals: cases in $cases are up to date"
fi

generated=$(date +%s)

# Copy the bench with the lane count set on its one instance of the unit
rm -rf "$dir"
mkdir -p "$dir/run/tests"
sed "s/^  mdu dut (/  mdu #(.LANES($lanes)) dut (/" "$bench" > "$dir/mdu_tb.sv"
if [ "$(grep -c "^  mdu #(.LANES($lanes)) dut (" "$dir/mdu_tb.sv")" != 1 ]; then
    echo "random_intervals: FAIL, no single instance of the unit found in $bench"
    exit 1
fi

# Build the copy against the RTL and the memory and cell models
echo "random_intervals: building in $dir"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    -I"$root/tb" --top mdu_tb --Mdir "$dir/obj" -o sim \
    "$dir/mdu_tb.sv" "$rtl"/*.v "$root"/tb/models/*.v "$root"/tb/cells/*.v \
    > "$dir/build.log" 2>&1; then
    grep -m 10 '%Error' "$dir/build.log"
    echo "random_intervals: FAIL, the build stopped (see $dir/build.log)"
    exit 1
fi

built=$(date +%s)

# Run every case from a folder whose tests/cases holds them, with gapless inputs and dec_ready high
ln -s "$cases" "$dir/run/tests/cases"
names=${CASES:-$(ls "$cases" | grep '^random_[0-9]*$')}
total=$(echo $names | wc -w)
echo "random_intervals: running $total cases, $parallel at a time"
export dir lanes limit revision timeout cases
echo $names | tr ' ' '\n' | xargs -P "$parallel" -n 1 sh "$0" --case

# Sum up, and fail on a case without a result
faults=0
over=0
worst=0
worst_line=""
for name in $names; do
    if [ ! -f "$dir/$name.result" ]; then
        echo "lanes $lanes $name: FAIL, no result"
        faults=$((faults + 1))
        continue
    fi
    read -r interval rest < "$dir/$name.result"
    if [ "$interval" = fault ]; then
        faults=$((faults + 1))
        continue
    fi
    [ "$interval" -gt "$limit" ] && over=$((over + 1))
    if [ "$interval" -gt "$worst" ]; then
        worst=$interval
        worst_line="$interval $rest"
    fi
done
for name in $names; do
    cat "$dir/$name.result" 2>/dev/null
done | grep -v '^fault' | sort -rn | awk -v limit="$limit" '$1 > limit' > "$dir/over.txt"

finished=$(date +%s)
echo "random_intervals: lanes $lanes, $total cases, generation $((generated - started)) s," \
    "build $((built - generated)) s, runs $((finished - built)) s"
if [ -n "$worst_line" ]; then
    echo "random_intervals: worst interval $worst cycles (${worst_line#* }), limit $limit"
fi
if [ "$over" != 0 ]; then
    echo "random_intervals: cases over the limit:"
    sed 's/^/  /' "$dir/over.txt"
fi
echo "random_intervals: $over of $total cases over the limit, $faults faults"
if [ "$faults" != 0 ] || [ "$over" != 0 ]; then
    echo "random_intervals: FAIL"
    exit 1
fi
echo "random_intervals: PASS"
