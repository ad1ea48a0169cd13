#!/usr/bin/env bash
set -euo pipefail

fail() {
    echo "scan_shift: $*" >&2
    echo "SCAN FAIL"
    exit 1
}

for tool in verilator python3 timeout make c++; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -d "${PDK_ROOT:-}/sky130A" ] || fail "PDK_ROOT does not hold sky130A"

netlist="${1:-build/txp/views/txp.v}"
chains="${2:-build/txp/scan_chains.txt}"
order="${3:-build/txp/scan_order.txt}"
jobs="${SCAN_JOBS:-3}"
out="${CHECKS_BUILD:-build/checks}/scan_shift"
for file in "$netlist" "$chains" "$order" signoff/checks/scan_shift_tb.sv; do
    [ -s "$file" ] || fail "missing $file (run from the repository root)"
done
rm -rf "$out"
mkdir -p "$out/models"

# CHAIN LIST
# Lengths from the chain list, lockup latches from the clock changes along each chain in the order list.
python3 - "$chains" "$order" "$netlist" > "$out/chains.txt" <<'PYTHON' || fail "the chain lists or the spare flops do not hold"
import re, sys
chains_file, order_file, netlist = sys.argv[1:]
lengths = {}
for line in open(chains_file):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"unparsed line in {chains_file}: {line.strip()}")
    lengths[int(fields[0])] = int(fields[1])
if sorted(lengths) != list(range(8)):
    sys.exit(f"{chains_file} lists chains {sorted(lengths)}, not 0 to 7")
clocks = {chain: [] for chain in lengths}
ordered = set()
for line in open(order_file):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("ring_clk", "apb_clk"):
        sys.exit(f"unparsed line in {order_file}: {line.strip()}")
    chain, position = int(fields[0]), int(fields[1])
    if chain not in clocks or position != len(clocks[chain]):
        sys.exit(f"{order_file}: chain {chain} position {position} out of order")
    clocks[chain].append(fields[2])
    ordered.add(fields[3])
lockups_expected = 0
for chain, length in sorted(lengths.items()):
    if len(clocks[chain]) != length:
        sys.exit(f"chain {chain}: {length} flops in {chains_file}, {len(clocks[chain])} in {order_file}")
    lockups = sum(a != b for a, b in zip(clocks[chain], clocks[chain][1:]))
    lockups_expected += lockups
    print(chain, length, lockups)

# A missing lockup latch does not show in a zero-delay simulation, so the netlist is counted.
text = open(netlist).read()
lockups_found = len(re.findall(r"^\s*sky130_fd_sc_hd__dlxtn_\d+\s", text, re.M))
if lockups_found != lockups_expected:
    sys.exit(f"{lockups_expected} clock changes along the chains but {lockups_found} lockup latches in {netlist}")

# SPARE FLOPS
# A spare flop is on no chain, with SCE, SCD and D tied low, RESET_B tied high, CLK tied and Q open. Every other
# scan flop must be on a chain.
ties = {"HI": set(), "LO": set()}
flops = []
for cell, name, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if cell == "sky130_fd_sc_hd__conb_1":
        for port in ties:
            if pins.get(port):
                ties[port].add(pins[port])
    elif re.search(r"__s(e)?df\w*_\d+$", cell):
        flops.append((name.lstrip("\\"), pins))
spares = [(name, pins) for name, pins in flops if name.startswith("spare_")]
chain_flops = sum(lengths.values())
if len(flops) - len(spares) != chain_flops:
    sys.exit(f"{len(flops) - len(spares)} scan flops besides the spares in {netlist}, {chain_flops} on the chains")
wrong = []
for name, pins in spares:
    problems = [f"{pin} not tied {level}" for pin, port, level in
                (("SCE", "LO", "low"), ("SCD", "LO", "low"), ("D", "LO", "low"), ("RESET_B", "HI", "high"))
                if pins.get(pin) not in ties[port]]
    if pins.get("CLK") not in ties["HI"] | ties["LO"]:
        problems.append(f"CLK on {pins.get('CLK') or 'nothing'}")
    if pins.get("Q"):
        problems.append(f"Q on {pins['Q']}")
    if name in ordered:
        problems.append("in the chain order")
    if problems:
        wrong.append(f"{name}: {', '.join(problems)}")
if wrong:
    sys.exit(f"{len(wrong)} of {len(spares)} spare flops not off the chains and tied, first: {'; '.join(wrong[:3])}")
print(f"scan_shift: {chain_flops} flops on the chains, {len(spares)} spare flops off them and tied", file=sys.stderr)
PYTHON
cycles=$(awk '$2 > longest { longest = $2 } END { print longest + 256 }' "$out/chains.txt")

# SRAM MODELS
# The kit's models print every access unless VERBOSE is 0, so their run-time copies clear it.
macros="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
models=()
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    [ -s "$macros/$macro.v" ] || fail "missing SRAM model $macros/$macro.v"
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$macros/$macro.v" > "$out/models/$macro.v"
    grep -q 'parameter VERBOSE = 0 ;' "$out/models/$macro.v" || fail "VERBOSE not found in $macro.v"
    models+=("$out/models/$macro.v")
done
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in primitives.v sky130_fd_sc_hd.v; do
    [ -s "$cells/$file" ] || fail "missing cell model $cells/$file"
done

# BUILD AND RUN
# The C++ is compiled without optimization: the build then takes about a minute instead of four, and the run
# still takes about a second. Icarus is not used because its zero-delay flops race along the clock tree and
# shorten the chains.
timeout 600 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module txp_scan_tb -Mdir "$out/obj" -o txp_scan_tb \
    signoff/checks/scan_shift_tb.sv "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
    > "$out/build.log" 2>&1 || { grep '%Error' "$out/build.log" | head -20; fail "the testbench does not build on $netlist"; }

status=0
timeout 300 "$out/obj/txp_scan_tb" +cycles="$cycles" +trace="$out/trace.txt" +verilator+rand+reset+2 \
    +verilator+seed+1 > "$out/run.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || { tail -20 "$out/run.log"; fail "the simulation ended with status $status"; }
grep -q "^SCAN DONE $cycles cycles" "$out/run.log" || fail "the simulation did not complete (see $out/run.log)"

# COMPARISON
# scan_out in cycle k must equal scan_in of cycle k - length from the first full chain on. The offset that
# matches is also searched, so that a failing chain reports its real length.
python3 - "$out/chains.txt" "$out/trace.txt" "$cycles" <<'PYTHON' || { echo "SCAN FAIL"; exit 1; }
import sys
chains = [tuple(map(int, line.split())) for line in open(sys.argv[1])]
cycles = int(sys.argv[3])
outputs, inputs = [], []
for number, line in enumerate(open(sys.argv[2])):
    fields = line.split()
    if len(fields) != 3 or fields[0] != str(number) or len(fields[1]) != 8 or len(fields[2]) != 8 \
            or set(fields[2]) - set("01"):
        sys.exit(f"unparsed trace line {number}: {line.strip()}")
    outputs.append(fields[1])
    inputs.append(fields[2])
if len(outputs) != cycles:
    sys.exit(f"trace has {len(outputs)} cycles, not {cycles}")

failed = 0
for chain, length, lockups in chains:
    def matches(offset):
        return all(outputs[k][chain] == inputs[k - offset][chain] for k in range(offset, cycles))
    seen = next((offset for offset in range(cycles - 64) if matches(offset)), None)
    passed = seen == length
    failed += not passed
    shown = "no shift count matches" if seen is None else f"shifts through in {seen} cycles"
    print(f"chain {chain}: {length} flops, {lockups} lockup latches, {shown} {'PASS' if passed else 'FAIL'}")
if failed:
    sys.exit(1)
print(f"SCAN PASS {len(chains)} chains, {cycles} shift cycles")
PYTHON
