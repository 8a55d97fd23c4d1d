#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh : eqcheck of a routed netlist against its RTL
# ---------------------------------------------------------------------------
# Settings from the Makefile, by environment:
#   EQUIV_TOP, EQUIV_FILE_LIST, EQUIV_NETLIST, EQUIV_LIBS, EQUIV_CLOCKS,
#   EQUIV_CONSTANTS (name=value ...), EQUIV_REMOVED_PORTS, EQUIV_WORK,
#   EQUIV_SPARES, EQUIV_THREADS, EQUIV_BUDGET_S
# and, where a metal-only change has put spare registers to use (optional):
#   EQUIV_REGISTER_NAMES (spare=register ..., the RTL's register name)
# and, where a level holds black boxes (both optional):
#   EQUIV_BLACKBOXES (module names),
#   EQUIV_REWIRED_PINS (instance.pin=source ..., source a port or instance.pin)
# Only the checker's exit code 0 passes; every other ending fails.
set -euo pipefail

tools_dir=$(dirname "$(realpath "$0")")

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"

# The job runs in its own folder, so its libraries need absolute paths.
libs=()
for lib in $EQUIV_LIBS; do
    libs+=("$(realpath -s "$lib")")
done

# ---------------------------------------------------------------------------
# Reference from the RTL
# ---------------------------------------------------------------------------
# Ports that layout adds or rewires (the scan outputs) leave the reference.
ref_options=(--top "$EQUIV_TOP" -f "$EQUIV_FILE_LIST" --threads "$EQUIV_THREADS")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for port in $EQUIV_REMOVED_PORTS; do
    ref_options+=(--remove-port "$port")
done
for module in ${EQUIV_BLACKBOXES:-}; do
    ref_options+=(--blackbox "$module")
done
gatesyn ref "${ref_options[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------
# Each removed output becomes an inner wire of the same width. Spare cells
# (EQUIV_SPARES, a name pattern) leave the copy where they form a group whose
# nets reach nothing else: such a group cannot change any output, and the
# checker would take its flops for unmatched registers. A spare flop on a
# scan chain, whose output reaches nothing but the scan data pins (SCD) of
# other flops, leaves too: the loads of its output take its own scan data
# net, which closes the chain as it was before the spare went in. That is sound
# only with scan_en held at 0, where no flop reads its scan data pin; a load
# that did would see a different register there and fail the check. A spare
# that an ECO has wired in stays.
# A spare register in EQUIV_REGISTER_NAMES takes the RTL register's name on
# its output net, by which the checker pairs registers. The spare must drive
# that net from its Q pin, and the name must be new to the netlist.
# A black-box pin in EQUIV_REWIRED_PINS gets the connection that the RTL
# gives it, in place of the netlist's. The caller must show that the box
# ignores that pin in the compared mode, since the check no longer sees it.
EQUIV_REWIRED_PINS=${EQUIV_REWIRED_PINS:-} EQUIV_REGISTER_NAMES=${EQUIV_REGISTER_NAMES:-} \
python3 - "$EQUIV_NETLIST" "$work/in/netlist.v" "$EQUIV_TOP" "${EQUIV_SPARES:-}" $EQUIV_REMOVED_PORTS <<'PYTHON'
import fnmatch
import os
import re
import sys

source, target, top, spares, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"equiv.sh: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]

# Spare groups
instance_pattern = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
connection_pattern = re.compile(r"\.\w+\(([^()]*)\)")
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")

def read_instances(text):
    users = {}
    instances = {}
    for match in instance_pattern.finditer(text):
        name = match.group(2).strip()
        nets = {net.strip() for net in connection_pattern.findall(match.group(3)) if net.strip()}
        instances[name] = (match.span(), nets)
        for net in nets:
            users.setdefault(net, set()).add(name)
    return instances, users

# An escaped name keeps the space that ends it where it is written back.
def pins(name):
    start, end = instances[name][0]
    return [(match.group(1), match.group(2).strip(), match.span(2), match.group(2))
            for match in pin_pattern.finditer(text, start, end)]

instances, users = read_instances(text)

# Spare flops on a chain. Repair may leave buffers and inverters (a cell
# with pins A and X or A and Y alone) between a spare and the next flop.
def reaches_scan_data_only(net, driver):
    pending = [(net, driver)]
    seen = set()
    while pending:
        net, driver = pending.pop()
        if net in seen or re.sub(r"\[.*$", "", net) in names:
            return False
        seen.add(net)
        for user in users.get(net, set()) - {driver}:
            connections = {pin: other for pin, other, _, _ in pins(user)}
            for pin, other in connections.items():
                if other != net:
                    continue
                if pin == "A" and set(connections) in ({"A", "X"}, {"A", "Y"}):
                    pending.append((connections["X" if "X" in connections else "Y"], user))
                elif pin != "SCD":
                    return False
    return True

bridges = {}
written = {}
for name in instances:
    if not spares or not fnmatch.fnmatchcase(name, spares):
        continue
    connections = {pin: net for pin, net, _, _ in pins(name)}
    output, scan_data = connections.get("Q"), connections.get("SCD")
    if not output or not scan_data or re.sub(r"\[.*$", "", output) in names:
        continue
    loads = [(user, pin, span) for user in users[output] - {name}
             for pin, net, span, _ in pins(user) if net == output]
    if loads and reaches_scan_data_only(output, name):
        bridges[name] = (output, scan_data, loads)
        written[scan_data] = next(raw for pin, _, _, raw in pins(name) if pin == "SCD")
if bridges:
    sources = {output: scan_data for output, scan_data, _ in bridges.values()}
    def source(net):
        while net in sources:
            net = sources[net]
        return net
    edits = [(instances[name][0], "") for name in bridges]
    edits += [(span, written[source(output)]) for output, _, loads in bridges.values()
              for user, _, span in loads if user not in bridges]
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    instances, users = read_instances(text)
    print(f"equiv.sh: {len(bridges)} spare flops taken off their scan chains in the netlist copy")

group = {name for name in instances if spares and fnmatch.fnmatchcase(name, spares)}
while True:
    leaving = {name for name in group
               if any(re.sub(r"\[.*$", "", net) in names or not users[net] <= group
                      for net in instances[name][1])}
    if not leaving:
        break
    group -= leaving
pieces = []
position = 0
for start, end in sorted(instances[name][0] for name in group):
    pieces.append(text[position:start])
    position = end
text = "".join(pieces) + text[position:]
print(f"equiv.sh: {len(group)} unconnected spare cells left out of the netlist copy")
# Spare registers in use
for rule in os.environ["EQUIV_REGISTER_NAMES"].split():
    spare, _, register = rule.partition("=")
    if spare not in instances or not register:
        sys.exit(f"equiv.sh: register name {rule!r} is not spare=register of a cell in the netlist")
    output = {pin: net for pin, net, _, _ in pins(spare)}.get("Q")
    if not output or not re.fullmatch(r"\w+", output):
        sys.exit(f"equiv.sh: spare {spare} drives no plain net from Q")
    escaped = "\\" + register + " "
    if escaped in text:
        sys.exit(f"equiv.sh: {register} is already a name in the netlist")
    text, count = re.subn(r"\b" + re.escape(output) + r"\b(?!\[)", lambda match: escaped, text)
    instances, users = read_instances(text)
    print(f"equiv.sh: {spare} holds {register} ({count} references to {output})")

# Rewired box pins
def declared_width(name):
    declaration = re.search(r"^\s*(?:input|output|inout|wire)\s+\[(\d+):(\d+)\]\s*"
                            + re.escape(name) + r"\s*;", text, re.M)
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1 if declaration else 1

def width(expression):
    total = 0
    for item in expression.strip().strip("{}").split(","):
        item = item.strip()
        constant = re.fullmatch(r"(\d+)'[bdho]\w+", item)
        if constant:
            total += int(constant.group(1))
            continue
        select = re.fullmatch(r"(\\\S+ |[^\s\[]+)\s*(?:\[(\d+)(?::(\d+))?\])?", item)
        if select is None:
            sys.exit(f"equiv.sh: cannot size {item!r}")
        if select.group(3) is not None:
            total += abs(int(select.group(2)) - int(select.group(3))) + 1
        elif select.group(2) is not None:
            total += 1
        else:
            total += declared_width(select.group(1).strip())
    return total

def pin_connection(instance, pin):
    for match in instance_pattern.finditer(text):
        if match.group(2).strip() == instance:
            body_start = match.start(3)
            for connection in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
                if connection.group(1) == pin:
                    return body_start + connection.start(2), body_start + connection.end(2)
            sys.exit(f"equiv.sh: instance {instance} has no pin {pin}")
    sys.exit(f"equiv.sh: no instance {instance} in {source}")

for rule in os.environ["EQUIV_REWIRED_PINS"].split():
    pin_name, _, wanted = rule.partition("=")
    instance, _, pin = pin_name.rpartition(".")
    if not instance or not wanted:
        sys.exit(f"equiv.sh: rewired pin {rule!r} is not instance.pin=source")
    start, end = pin_connection(instance, pin)
    if re.fullmatch(r"\w+\.\w+", wanted):
        source_start, source_end = pin_connection(*wanted.split("."))
        replacement = text[source_start:source_end]
    elif re.sub(r"\[.*$", "", wanted) in names:
        replacement = wanted
    else:
        sys.exit(f"equiv.sh: rewired pin source {wanted} is neither a port nor instance.pin")
    if width(replacement) != width(text[start:end]):
        sys.exit(f"equiv.sh: {pin_name} has {width(text[start:end])} bits, {wanted} {width(replacement)}")
    text = text[:start] + replacement + text[end:]
    print(f"equiv.sh: {pin_name} takes {wanted} in the netlist copy")

# Removed ports
for port in ports:
    if port not in names:
        sys.exit(f"equiv.sh: {top} has no port {port}")
    names.remove(port)
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                          r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv.sh: no output declaration of {port}")
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
start, end = header.span(1)
text = text[:start] + ",\n    ".join(names) + text[end:]
open(target, "w").write(text)
PYTHON

# ---------------------------------------------------------------------------
# Job file
# ---------------------------------------------------------------------------
quote_list() {
    local words=() word
    for word in "$@"; do
        words+=("'$word'")
    done
    local IFS=,
    echo "${words[*]}"
}
constants=()
for pair in $EQUIV_CONSTANTS; do
    constants+=("${pair%%=*}: ${pair#*=}")
done
constant_map=$(IFS=,; echo "${constants[*]}")
sed -e "s|@TOP@|$EQUIV_TOP|g" \
    -e "s|@LIBS@|$(quote_list "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list $EQUIV_CLOCKS)|" \
    -e "s|@CONSTANTS@|$constant_map|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    "$tools_dir/equiv.yaml" > "$work/job.yaml"

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
cd "$work"
set +e
eqcheck --config job.yaml > check.log 2>&1
status=$?
set -e
tail -5 check.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $EQUIV_TOP: FAIL (exit $status)"
    exit 1
fi
echo "equivalence of $EQUIV_TOP: PASS"
