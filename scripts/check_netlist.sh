#!/bin/sh
# Laid-out netlist against a base commit

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
base=${1:-}
build=${BUILD_DIR:-$root/build/netlist_check}

if [ -z "$base" ]; then
    echo "check_netlist: FAIL, give the base commit (make check-netlist BASE=COMMIT)"
    exit 1
fi
if ! commit=$(git -C "$root" rev-parse --verify --quiet "$base^{commit}"); then
    echo "check_netlist: FAIL, $base is no commit of this repository"
    exit 1
fi

# Check out the base beside the tree, in a worktree of its own
mkdir -p "$build"
build=$(cd "$build" && pwd)
tree=$build/base
git -C "$root" worktree remove --force "$tree" > /dev/null 2>&1
rm -rf "$tree"
git -C "$root" worktree prune
if ! git -C "$root" worktree add --detach "$tree" "$commit" > "$build/worktree.log" 2>&1; then
    cat "$build/worktree.log"
    echo "check_netlist: FAIL, no worktree of $base"
    exit 1
fi

# Synthesize both at the laid-out lane count
echo "check_netlist: synthesizing the base, $commit"
if ! make -C "$tree" synth SYNTH_OUT="$build/base_synth" > "$build/base.log" 2>&1; then
    tail -n 20 "$build/base.log"
    echo "check_netlist: FAIL, synthesis of the base stopped (see $build/base.log)"
    exit 1
fi
echo "check_netlist: synthesizing this tree"
if ! make -C "$root" synth SYNTH_OUT="$build/tree_synth" > "$build/tree.log" 2>&1; then
    tail -n 20 "$build/tree.log"
    echo "check_netlist: FAIL, synthesis of this tree stopped (see $build/tree.log)"
    exit 1
fi
git -C "$root" worktree remove --force "$tree"

# Compare them byte for byte
for side in base tree; do
    if [ ! -s "$build/${side}_synth/mdu.v" ]; then
        echo "check_netlist: FAIL, no netlist in $build/${side}_synth"
        exit 1
    fi
done
base_sum=$(sha256sum < "$build/base_synth/mdu.v" | cut -d' ' -f1)
tree_sum=$(sha256sum < "$build/tree_synth/mdu.v" | cut -d' ' -f1)
echo "check_netlist: base $base_sum"
echo "check_netlist: tree $tree_sum"
if [ "$base_sum" != "$tree_sum" ]; then
    diff "$build/base_synth/mdu.v" "$build/tree_synth/mdu.v" | head -n 10
    echo "check_netlist: FAIL, the netlist differs from that of $base"
    exit 1
fi
echo "check_netlist: PASS, the netlist is byte for byte that of $base"
