#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_view.py : copy of a hand-off view with one fault
# ---------------------------------------------------------------------------
"""Write a copy of a SPEF without one net, or of an SDC with one port renamed.

    break_view.py spef IN OUT NET
    break_view.py sdc IN OUT PORT NEW_NAME
"""

import re
import sys


def drop_net(text, net):
    """Remove the *D_NET section of the net, found through the name map."""
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.MULTILINE))
    keys = [key for key, name in names.items() if name == net] or [net]
    section = re.compile(rf"^\*D_NET {re.escape(keys[0])} .*?^\*END\n\n?", re.MULTILINE | re.DOTALL)
    text, count = section.subn("", text)
    if count != 1:
        sys.exit(f"break_view: {count} sections of net {net}, expected one")
    return text


def rename_port(text, port, new_name):
    """Rename the port wherever get_ports names it alone."""
    text, count = re.subn(rf"\[get_ports \{{{re.escape(port)}\}}\]", f"[get_ports {{{new_name}}}]", text)
    if count == 0:
        sys.exit(f"break_view: the SDC names no port {port}")
    return text


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("spef", "sdc"):
        sys.exit(__doc__)
    kind, source, output = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    if kind == "spef":
        text = drop_net(text, sys.argv[4])
        change = f"net {sys.argv[4]} dropped"
    else:
        if len(sys.argv) != 6:
            sys.exit(__doc__)
        text = rename_port(text, sys.argv[4], sys.argv[5])
        change = f"port {sys.argv[4]} renamed {sys.argv[5]}"
    with open(output, "w") as stream:
        stream.write(text)
    print(f"break_view: {output}, {change}")


if __name__ == "__main__":
    main()
