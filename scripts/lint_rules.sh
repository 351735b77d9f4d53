#!/bin/sh
# Elaborate and lint the whole design at every accepted rule count
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/lint}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

for rules in 384 512 640 768; do
    mkdir -p "$work/$rules"
    sed "s/^\`define PCL_RULES .*/\`define PCL_RULES $rules/" "$root/rtl/pcl_config.vh" > "$work/$rules/pcl_config.vh"
    grep -q "PCL_RULES $rules\$" "$work/$rules/pcl_config.vh"
    # Unused signals are expected: level 6 drives no next level, and the
    # SRAM wrappers pass through the macros' full words
    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN \
        -I"$work/$rules" -I"$root/rtl" --top-module pcl_top \
        "$root"/rtl/*.v "$kit/verilog/fakeram7_256x32.v" "$kit/verilog/fakeram_256x64.v" \
        "$kit/verilog/fakeram_256x128.v" > "$work/$rules/lint.log" 2>&1 || {
        cat "$work/$rules/lint.log"
        echo "lint failed at $rules rules"
        exit 1
    }
    echo "lint clean at $rules rules"
done
