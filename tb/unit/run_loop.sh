#!/usr/bin/env bash
# Loop unit testbenches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/loop}
lanes_list=${LANES_LIST:-"2 4 8"}
seeds=${SEEDS:-"1 2"}
rtl=$root/rtl
unit=$root/tb/unit
models=$root/tb/models

if ! command -v verilator >/dev/null 2>&1; then
    echo "run_loop: verilator not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# The reference's nested loops are kept rolled; unrolled, the build takes minutes
flags="--binary --timing --assert -Wno-fatal --unroll-count 1 --unroll-stmts 1 -j 4"

quant_files="$rtl/mdu_quant.v $rtl/mdu_quant_lane.v $rtl/mdu_sram_256x32.v $models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
bitcnt_files="$rtl/mdu_bitcnt.v $rtl/mdu_bitcnt_vlc.v $rtl/mdu_bitcnt_mv.v"
decide_files="$rtl/mdu_decide.v $rtl/mdu_decide_factor.v"

passed=0
failed=0

# Build one testbench, run it, and count its closing line
run() {
    local name=$1
    local lanes=$2
    local seed=$3
    shift 3
    local dir=$build/${name}_$lanes
    local log=$dir/run_$seed.log
    mkdir -p "$dir"
    if [ ! -x "$dir/obj/sim" ]; then
        echo "run_loop: building $name at $lanes lanes"
        if ! verilator $flags -GLANES="$lanes" --top-module "$name" --Mdir "$dir/obj" -o sim "$@" > "$dir/build.log" 2>&1; then
            echo "run_loop: $name at $lanes lanes does not build, see $dir/build.log"
            failed=$((failed + 1))
            return
        fi
    fi
    echo "run_loop: running $name at $lanes lanes, seed $seed"
    timeout 900 "$dir/obj/sim" +seed="$seed" > "$log" 2>&1
    grep -E "^(loop|bit counter|quantizer|record output|FIGURE|FAIL)" "$log" | sed 's/^/    /'
    if grep -q "^1 passed, 0 failed$" "$log" && ! grep -qE "Assertion failed|%Error" "$log"; then
        passed=$((passed + 1))
    else
        echo "run_loop: $name at $lanes lanes, seed $seed failed, see $log"
        failed=$((failed + 1))
    fi
}

rm -rf "$build"
run tb_mdu_out 4 1 "$unit/tb_mdu_out.sv" "$rtl/mdu_out.v"
for lanes in $lanes_list; do
    run tb_mdu_bitcnt "$lanes" 1 "$unit/mdu_loop_ref.sv" "$unit/tb_mdu_bitcnt.sv" $bitcnt_files
    run tb_mdu_quant "$lanes" 1 "$unit/mdu_loop_ref.sv" "$unit/tb_mdu_quant.sv" $quant_files
    for seed in $seeds; do
        run tb_mdu_loop "$lanes" "$seed" "$unit/mdu_loop_ref.sv" "$unit/tb_mdu_loop.sv" $quant_files $bitcnt_files $decide_files "$rtl/mdu_out.v"
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
