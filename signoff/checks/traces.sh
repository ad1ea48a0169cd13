#!/usr/bin/env bash
set -euo pipefail

fail() {
    echo "traces: FAIL: $*" >&2
    exit 1
}

for tool in verilator yosys python3 timeout make c++; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -d "${PDK_ROOT:-}/sky130A" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || fail "PDK_ROOT does not hold sky130A and ihp-sg13g2"

sky130_netlist="${1:-build/txp/synth.v}"
ihp_netlist="${2:-build/ihp/txp_ihp.v}"
jobs="${TRACES_JOBS:-3}"
minimum_cycles="${TRACES_MIN_CYCLES:-5000}"
bench_dir="${TRACES_BENCH:-tb}"
bench=("$bench_dir/txp_model.sv" "$bench_dir/txp_tb.sv")
for file in "$sky130_netlist" "$ihp_netlist" "${bench[@]}" signoff/checks/trace_monitor.sv; do
    [ -s "$file" ] || fail "missing $file (run from the repository root)"
done

out="${CHECKS_BUILD:-build/checks}/traces"
rm -rf "$out"
mkdir -p "$out/models"

# CELL MODELS
# The kit's Verilog models fail in Verilator: its sequential UDPs update like blocking assignments, so a register
# chain shifts through in one edge, and the IHP flops load only through timing-check pins that it ignores. The
# cells are modelled from each kit's Liberty instead, with every latch updated by a nonblocking assignment, so
# that a register sampling a latch at the edge that opens it (the SRAM read latches) takes the old value.
cell_models() {
    local liberty="$1" models="$2"
    [ -s "$liberty" ] || fail "missing Liberty $liberty"
    timeout 300 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $models.raw" \
        > "$models.log" 2>&1 || fail "yosys cannot read $liberty"
    python3 - "$models.raw" "$models" <<'PYTHON' || fail "cannot rewrite the latches of $liberty"
import re, sys
text = open(sys.argv[1]).read()
line_form = re.compile(r"\s*(?:else )?if \((!?\w+)\) (\w+) = (\w+|\d+'h[01]);$")
def rewrite(match):
    inputs = []
    lines = []
    for line in match.group(1).splitlines():
        parts = line_form.match(line)
        if not parts:
            sys.exit(f"unexpected latch line: {line}")
        for name in (parts.group(1).lstrip("!"), parts.group(3)):
            if not name[0].isdigit() and name not in inputs:
                inputs.append(name)
        lines.append(line.replace(" = ", " <= "))
    sensitivity = " or ".join(f"edge {name}" for name in inputs)
    return f"  always @({sensitivity})\n" + "\n".join(lines) + "\n"
text, latches = re.subn(r"  always @\*\n((?:    .*\n)+)", rewrite, text)
if "always @*" in text or latches == 0:
    sys.exit("latch models not as expected")
open(sys.argv[2], "w").write(text)
PYTHON
}

sky130_models=("$out/models/sky130_cells.v" signoff/checks/clock_gate_models.sv)
cell_models "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" "${sky130_models[0]}"
ihp_models=("$out/models/ihp_cells.v" signoff/checks/clock_gate_models.sv)
cell_models "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "${ihp_models[0]}"

# SRAM MODELS
# The sky130 models print every access unless VERBOSE is 0, so their run-time copies clear it.
sky130_macros="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    [ -s "$sky130_macros/$macro.v" ] || fail "missing SRAM model $sky130_macros/$macro.v"
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sky130_macros/$macro.v" > "$out/models/$macro.v"
    grep -q 'parameter VERBOSE = 0 ;' "$out/models/$macro.v" || fail "VERBOSE not found in $macro.v"
    sky130_models+=("$out/models/$macro.v")
done
ihp_macros="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for macro in RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    [ -s "$ihp_macros/$macro.v" ] || fail "missing SRAM model $ihp_macros/$macro.v"
    ihp_models+=("$ihp_macros/$macro.v")
done

# BUILD AND RUN
# Both builds start every register and memory at 0, so that the traces compare the logic and not the start.
run_bench() {
    local kit="$1" netlist="$2"
    shift 2
    local dir="$out/$kit"
    mkdir -p "$dir"
    timeout 3600 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --x-assign 0 --x-initial 0 +define+FUNCTIONAL --timescale 1ns/1ps \
        --top-module txp_tb -Mdir "$dir/obj" -o txp_tb \
        "$@" "$netlist" "${bench[@]}" signoff/checks/trace_monitor.sv > "$dir/build.log" 2>&1 \
        || { grep '%Error' "$dir/build.log" | head -20; fail "the bench does not build on $netlist"; }
    local status=0
    timeout 1800 "$dir/obj/txp_tb" +test=workload +period_ns=12.5 +trace_file="$dir/trace.txt" \
        > "$dir/run.log" 2>&1 || status=$?
    grep '^FIGURE' "$dir/run.log" | sed "s/^/$kit: /" || true
    [ "$status" -eq 0 ] || { tail -20 "$dir/run.log"; fail "the workload run on $netlist ended with status $status"; }
    grep -q 'BENCH FAIL' "$dir/run.log" && fail "the workload run on $netlist failed (see $dir/run.log)"
    [ "$(grep -v '^- ' "$dir/run.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] \
        || fail "the workload run on $netlist did not end with BENCH PASS (see $dir/run.log)"
    [ -s "$dir/trace.txt" ] || fail "no trace from $netlist"
}

run_bench sky130 "$sky130_netlist" "${sky130_models[@]}"
run_bench ihp "$ihp_netlist" "${ihp_models[@]}"

# COMPARISON
python3 - "$out/sky130/trace.txt" "$out/ihp/trace.txt" "$minimum_cycles" <<'PYTHON' || fail "the traces differ or are unreadable"
import sys
sky130 = open(sys.argv[1]).read().splitlines()
ihp = open(sys.argv[2]).read().splitlines()
minimum = int(sys.argv[3])
fields = ["cycle", "ring_rst_n", "rout", "rout control", "rout_empty", "rout_data",
          "drop", "drop control", "drop_empty", "drop_data"]
differences = problems = 0
for name, trace in (("sky130", sky130), ("ihp", ihp)):
    if len(trace) < minimum:
        print(f"{name} trace has {len(trace)} cycles, fewer than {minimum}")
        problems += 1
if len(sky130) != len(ihp):
    print(f"trace lengths differ: sky130 {len(sky130)}, ihp {len(ihp)} cycles")
    problems += 1
rout_words = drop_words = 0
shown = 0
for left, right in zip(sky130, ihp):
    a, b = left.split(), right.split()
    if len(a) != len(fields) or len(b) != len(fields):
        print(f"unreadable trace line: {left!r} / {right!r}")
        sys.exit(1)
    rout_words += a[3][0] == "1"
    drop_words += a[7][0] == "1"
    if a != b:
        differences += 1
        if shown < 10:
            differing = ", ".join(field for field, x, y in zip(fields, a, b) if x != y)
            print(f"cycle {a[0]}: {differing}\n  sky130 {left}\n  ihp    {right}")
            shown += 1
if rout_words == 0 or drop_words == 0:
    print(f"no traffic to compare: {rout_words} ring-out and {drop_words} drop words")
    problems += 1
print(f"traces: {min(len(sky130), len(ihp))} cycles compared, {rout_words} ring-out words, {drop_words} drop words, "
      f"{differences} cycles differ")
sys.exit(1 if problems or differences else 0)
PYTHON
echo "traces: PASS"
