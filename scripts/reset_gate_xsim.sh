#!/bin/bash
# usage: scripts/reset_gate_xsim.sh DATABASE [--mutant | --scan-out]
# The bench of scripts/reset_xsim.sh on the netlist of a database, in Icarus.
# The verdict is on the control outputs; scan_out, which carries chain data
# only in shift mode, is judged with --scan-out.
# GATE_XSIM_WORK sets the build directory (default build/gate_xsim).
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != --mutant ] && [ "$2" != --scan-out ]; }; then
  echo "usage: $0 DATABASE [--mutant | --scan-out]" >&2
  exit 2
fi
mutant=$([ "${2:-}" = --mutant ] && echo 1 || echo 0)
scan_out=$([ "${2:-}" = --scan-out ] && echo 1 || echo 0)

repo=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "$1")
work=$(realpath -m "${GATE_XSIM_WORK:-$repo/build/gate_xsim}")
threads=4
check="gate xsim"
start=$SECONDS

source "$repo/scripts/netlist_models.sh"

for tool in openroad yosys iverilog vvp perl python3; do
  command -v $tool >/dev/null || fail "$tool not on PATH"
done
[ -f "$database" ] || fail "no database $database"

netlist_models

# four-state flop models
# Yosys models load D on every rising edge, 0 to X and X to 1 included. Here
# only a rise to 1 from a known 0 (or from the unknown start) loads D, and any
# other rise keeps the state where D agrees with it and makes it X elsewhere.
perl -pe '
  $_ .= "  reg clock_known;\n  always \@(CLK) if (CLK === 1\x27b0 || CLK === 1\x27b1) clock_known <= CLK;\n" if /^\s*wire CLK;$/;
  $clocked = 1 if /always \@\(posedge CLK\b/;
  if ($clocked && s/^(\s+(?:else )?)(\w+) <= (\w+);$/$1$2 <= (CLK === 1\x27b1 && clock_known !== 1\x27b1) ? $3 : ($2 === $3 ? $2 : 1\x27bx);/) {
    $clocked = 0;
  }' "$work/cells.v" >"$work/cells_xsim.v"
edges=$(grep -c 'always @(posedge CLK\b' "$work/cells.v")
guarded=$(grep -c 'clock_known !== ' "$work/cells_xsim.v")
[ "$edges" -gt 0 ] && [ "$edges" -eq "$guarded" ] || fail "$guarded of $edges clocked assignments guarded"

# The mutant ties the core reset off in the data logic of the activation
# input's ready register, so act_tready must come out unknown.
netlist=$work/netlist.v
if [ "$mutant" -eq 1 ]; then
  netlist=$work/netlist_mutant.v
  python3 - "$work/netlist.v" "$netlist" >"$work/mutant.log" 2>&1 <<'EOF' || { cat "$work/mutant.log"; fail "mutant not applied"; }
import re
import sys

text = open(sys.argv[1]).read()
cells = {}
drivers = {}
loads = {}
for master, name, body in re.findall(r"^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);$", text, re.M | re.S):
    pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
    cells[name.strip()] = (master, pins)
    for pin, net in pins:
        if pin in ("Y", "QN", "H", "L", "GCLK"):
            drivers[net] = name.strip()
        else:
            loads.setdefault(net, []).append(name.strip())

def flop(prefix):
    names = [name for name in cells if name.startswith(prefix) and re.match(r"(SDF|DFF)", cells[name][0])]
    if len(names) != 1:
        sys.exit(f"{len(names)} flip-flops named {prefix}*")
    return names[0]

def pin(name, wanted):
    return dict(cells[name][1])[wanted]

# reset tree nets and their values while the core reset is asserted
asserted = {pin(flop("\\core_reset.rst_n_out$"), "QN"): "1"}
pending = list(asserted)
while pending:
    net = pending.pop()
    for name in loads.get(net, []):
        master = cells[name][0]
        if re.match(r"(BUF|HB|INV)", master):
            out = pin(name, "Y")
            asserted[out] = "01"[asserted[net] == "0"] if master.startswith("INV") else asserted[net]
            pending.append(out)

# reset pins in the data cone of the ready register
ready = flop("\\activations.skid.in_ready$")
ties = []
seen = set()
pending = [pin(ready, "D")]
while pending:
    net = pending.pop()
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    name = drivers[net]
    master, pins = cells[name]
    if re.match(r"(SDF|DFF)", master):
        continue
    for input_pin, input_net in pins:
        if input_net in asserted:
            ties.append((name, input_pin, input_net))
        elif input_pin != "Y":
            pending.append(input_net)
if not ties:
    sys.exit(f"no reset pin in the data cone of {ready}")

for name, input_pin, net in ties:
    released = "1'b" + "01"[asserted[net] == "0"]
    start = text.index(f" {name} (")
    end = text.index(");", start)
    cell = text[start:end].replace(f".{input_pin}({net})", f".{input_pin}({released})")
    text = text[:start] + cell + text[end:]
    print(f"{cells[name][0]} {name} pin {input_pin} ({net}) tied to {released}")
open(sys.argv[2], "w").write(text)
EOF
  sed 's/^/mutant: /' "$work/mutant.log"
fi

run_step compile iverilog -g2012 -DGATE_NETLIST -o "$work/reset_xsim.vvp" -s reset_xsim_tb \
  "$repo"/macros/*.sv "$repo/tests/scan/integrated_clock_gate.sv" "$work/clock_gates.v" \
  "$work/cells_xsim.v" "$netlist" "$repo/tests/xsim/reset_xsim_tb.sv"

vvp -n "$work/reset_xsim.vvp" >"$work/simulate.log" 2>&1
status=$?
grep -E '^[a-z_]+ +[01xz]+ +(ok|unknown)$' "$work/simulate.log"
control=$(grep -E '^[a-z_]+ +[01xz]+ +(ok|unknown)$' "$work/simulate.log" | grep -vc '^scan_out ')
unknown=$(grep -E '^[a-z_]+ +[01xz]+ +unknown$' "$work/simulate.log" | grep -vc '^scan_out ')
scan_unknown=$(grep -E '^scan_out +[01xz]+ +unknown$' "$work/simulate.log" | awk '{ print gsub(/[xz]/, "", $2) }')

# verdict
# A run that stops early must not pass, so the bench must have given its
# verdict and reported every output.
if ! grep -qE '^(PASS|FAIL: [0-9]+ outputs unknown)$' "$work/simulate.log" || [ "$control" -ne 6 ] \
    || ! grep -qE '^scan_out ' "$work/simulate.log"; then
  fail "the bench did not run to its verdict, simulation exit $status ($((SECONDS - start)) s)"
fi
if [ "$mutant" -eq 1 ]; then
  if grep -q '^act_tready .*unknown$' "$work/simulate.log"; then
    echo "$check: mutant detected, act_tready unknown ($((SECONDS - start)) s)"
    exit 0
  fi
  fail "mutant not detected ($((SECONDS - start)) s)"
fi
if [ "$scan_out" -eq 1 ]; then
  [ -z "$scan_unknown" ] || fail "${scan_unknown} of 16 scan_out bits unknown after reset ($((SECONDS - start)) s)"
  echo "$check: PASS, scan_out known after reset in $((SECONDS - start)) s"
  exit 0
fi
[ "$unknown" -eq 0 ] || fail "$unknown of 6 control outputs unknown ($((SECONDS - start)) s)"
echo "$check: PASS, the 6 control outputs known after reset in $((SECONDS - start)) s${scan_unknown:+; ${scan_unknown} of 16 scan_out bits unknown (--scan-out)}"
