#!/bin/sh
# Clock-gate window bench in Icarus, on the RTL or on a netlist.
# Usage: tb/gate_window.sh OUTDIR rtl|NETLIST [plusargs]
set -eu

out=$1
source=$2
shift 2
mkdir -p "$out"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Run-time copy of the SRAM model, quiet and with its memory declared first
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\(  input  clk0; \/\/ clock\)$/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1/' \
    "$sram" >"$out/sram_model.v"

if [ "$source" = rtl ]; then
    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    defines=
else
    design=$source
    defines=-DNETLIST
fi

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY='#0' $defines -o "$out/gate_window.vvp" -s gate_window_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" $design tb/gate_window_tb.sv
vvp -n "$out/gate_window.vvp" "$@" | tee "$out/gate_window.log"
test "$(tail -n 1 "$out/gate_window.log")" = "BENCH PASS"
