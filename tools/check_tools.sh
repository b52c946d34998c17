#!/bin/bash
# Installed tools of the flow

set -u
missing=0

# Report each tool that the flow and the sign-off need and that no registry provides
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys klayout; do
    if command -v "$tool" >/dev/null; then
        echo "tools: $tool at $(command -v "$tool")"
    else
        echo "tools: $tool is not installed"
        missing=1
    fi
done

# Check the kit
if [ ! -d "${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd" ]; then
    echo "tools: no sky130A kit under ${PDK_ROOT:-\$PDK_ROOT}"
    missing=1
fi
exit $missing
