#!/usr/bin/env python3
# ============================================================================
# drop_outputs.py : turn output ports of a netlist into inner wires
# ============================================================================
"""Usage: drop_outputs.py TOP PORT... < NETLIST > NETLIST

The reference leaves these outputs out, so the netlist's copy must lack them
too. Their nets stay, as wires, for the cells that drive them."""

import re
import sys


def main():
    top, ports = sys.argv[1], set(sys.argv[2:])
    if not ports:
        sys.exit("drop_outputs.py: name at least one port")
    text = sys.stdin.read()

    head = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not head:
        sys.exit(f"drop_outputs.py: no module {top}")
    names = [name.strip() for name in head.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_outputs.py: {top} has no port {', '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)

    end = text.index("endmodule", head.end())
    body = text[head.end():end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs.py: no output declaration of {port}")

    sys.stdout.write(text[:head.start(1)] + kept + text[head.end(1):head.end()] + body + text[end:])


if __name__ == "__main__":
    main()
