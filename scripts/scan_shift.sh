#!/bin/sh
# Scan shift simulation in Icarus through every chain of a stitched netlist.
# Usage: scripts/scan_shift.sh OUTDIR NETLIST CHAIN_REPORT
set -eu

out=$1
netlist=$2
report=$3
mkdir -p "$out"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
# The kit's SRAM model prints every access unless VERBOSE is 0, and Icarus
# wants its memory declared before the first use, so the run-time copy moves it.
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\(  input  clk0; \/\/ clock\)$/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1/' \
    "$sram" >"$out/sram_model.v"

# Chain lengths, one row a chain: index, domain, flops
lengths=$(awk '$1 ~ /^[0-7]$/ && $3 ~ /^[0-9]+$/ { printf "+length%s=%s ", $1, $3 }' "$report")
count=$(echo "$lengths" | wc -w)
if [ "$count" -ne 8 ]; then
    echo "SCAN FAIL: $report gives $count chains, not 8"
    exit 1
fi

# Every flop's output changes one unit after its clock, so that the clock
# tree's buffers, which have no delay in these models, cannot race the shift.
# With no delay the chains read one flop short behind some branches.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY='#1' -o "$out/scan_shift.vvp" -s scan_shift_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" "$netlist" tests/scan_shift_tb.v
vvp -n "$out/scan_shift.vvp" $lengths | tee "$out/scan_shift.log"
grep -q '^SCAN PASS' "$out/scan_shift.log"
