#!/bin/sh
# ltm_log unit bench over every pixel, in Verilator or else Icarus.
# Usage: tb/log_unit.sh OUTDIR RTLDIR
set -eu

out=$1
rtl=$2
mkdir -p "$out"
rm -f "$out/log_unit.exp.hex" "$out/log_unit.log"

test -f "$rtl/ltm_log.v" || { echo "log_unit: no $rtl/ltm_log.v"; exit 1; }

# Expected luma of every pixel value from the reference model
python3 - "$out/log_unit.exp.hex" <<'EOF'
import sys

sys.path.insert(0, "model")
import numpy as np

import ltm_model

luma = ltm_model.log_luminance_array(np.arange(ltm_model.MAX_PIXEL + 1))
with open(sys.argv[1], "w", newline="\n") as handle:
    handle.write("".join("%03x\n" % value for value in luma))
EOF
lines=$(grep -c -E '^[0-7][0-9a-f]{2}$' "$out/log_unit.exp.hex" || true)
test "$lines" -eq 1048576 || { echo "log_unit: $lines expected values, not 1048576"; exit 1; }

# Icarus takes about 12 minutes over the log table function, Verilator seconds.
if command -v verilator >/dev/null 2>&1; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" \
        --top-module log_unit_tb -o log_unit "$rtl/ltm_log.v" tb/log_unit_tb.sv >"$out/build.log" 2>&1 \
        || { cat "$out/build.log"; echo "log_unit: Verilator build failed"; exit 1; }
    run="$out/obj/log_unit"
elif command -v iverilog >/dev/null 2>&1; then
    iverilog -g2012 -o "$out/log_unit.vvp" -s log_unit_tb "$rtl/ltm_log.v" tb/log_unit_tb.sv
    run="vvp -n $out/log_unit.vvp"
else
    echo "log_unit: neither Verilator nor Icarus on PATH"
    exit 1
fi

status=0
$run +expect="$out/log_unit.exp.hex" >"$out/log_unit.log" 2>&1 || status=$?
cat "$out/log_unit.log"
test "$status" -eq 0 || { echo "log_unit: simulator exit $status"; exit 1; }

# Every line must be one the bench prints, or the simulator's closing report.
unknown=$(grep -v -E '^(MISMATCH slot |SAMPLES [0-9]+ compared|BENCH (PASS|FAIL )|- [^ ]+:[0-9]+: Verilog \$finish$|- S i m u l a t i o n   R e p o r t|- Verilator: )' \
    "$out/log_unit.log" || true)
test -z "$unknown" || { echo "log_unit: unparsed line: $(echo "$unknown" | head -n 1)"; exit 1; }

samples=$(sed -n 's/^SAMPLES \([0-9]*\) compared.*/\1/p' "$out/log_unit.log")
test -n "$samples" && test "$samples" -ge 1048576 || { echo "log_unit: ${samples:-no} samples compared"; exit 1; }
if grep -q '^BENCH FAIL' "$out/log_unit.log"; then exit 1; fi
test "$(grep -c '^BENCH PASS$' "$out/log_unit.log")" -eq 1
echo "log_unit: PASS, $samples samples"
