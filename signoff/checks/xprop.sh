#!/usr/bin/env bash
set -euo pipefail

fail() {
    echo "xprop: FAIL: $*" >&2
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -d "${PDK_ROOT:-}/sky130A" ] || fail "PDK_ROOT does not hold sky130A"

netlist="${1:-}"
if [ -n "$netlist" ]; then
    [ -s "$netlist" ] || fail "missing netlist $netlist"
    name="$(basename "$netlist" .v)"
    sources=("$netlist")
else
    design="${XPROP_DESIGN:-designs/txp.json}"
    [ -s "$design" ] || fail "missing $design (run from the repository root)"
    name=rtl
    mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
    [ "${#sources[@]}" -gt 0 ] || fail "$design lists no files"
fi
for file in "${sources[@]}"; do
    [ -s "$file" ] || fail "missing source $file"
done

out="${CHECKS_BUILD:-build/checks}/xprop/$name"
rm -rf "$out"
mkdir -p "$out"

# SRAM MODELS
# Run-time copies of the kit's models: VERBOSE is cleared, or every access is printed, and the memory array is
# declared ahead of the blocks that use it, because Icarus cannot bind a later array in a $display argument.
macros="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
models=()
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    [ -s "$macros/$macro.v" ] || fail "missing SRAM model $macros/$macro.v"
    python3 - "$macros/$macro.v" "$out/$macro.v" <<'PYTHON' || fail "cannot adapt the SRAM model $macro.v"
import re, sys
text = open(sys.argv[1]).read()
text, quiet = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", text)
array = re.search(r"\n *reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];", text)
if quiet != 1 or not array:
    sys.exit("model text not as expected")
text = text[:array.start()] + text[array.end():]
first = text.find("always @")
text = text[:first] + array.group(0).strip() + "\n\n  " + text[first:]
open(sys.argv[2], "w").write(text)
PYTHON
    models+=("$out/$macro.v")
done

# CELL MODELS
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in primitives.v sky130_fd_sc_hd.v; do
    [ -s "$cells/$file" ] || fail "missing cell model $cells/$file"
done

# BUILD AND RUN
# The harness comes first so that its timescale also holds for the SRAM models, which have none.
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s txp_xprop_tb -o "$out/xprop.vvp" \
    signoff/checks/xprop_tb.sv "${sources[@]}" "${models[@]}" -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "$name does not build"; }

status=0
timeout 600 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || status=$?
grep '^XPROP' "$out/run.log" || true
[ "$status" -eq 0 ] || { tail -20 "$out/run.log"; fail "$name simulation ended with status $status"; }
[ "$(grep -v '^$' "$out/run.log" | grep -v 'finish called' | tail -1)" = "XPROP PASS" ] \
    || fail "$name: a control output is unknown after reset, or the run did not complete (see $out/run.log)"
echo "xprop: PASS $name"
