#!/usr/bin/env python3
"""Copy a netlist with one output port turned into a plain wire, for the equivalence check."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    head, found, rest = text.partition(");")
    if not found:
        sys.exit(f"drop_port: no module header in {source}")
    names = [name.strip() for name in head.split("(", 1)[1].split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of {source}")
    header = head.split("(", 1)[0] + "(" + ", ".join(name for name in names if name != port)
    body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", rest, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    with open(target, "w") as out:
        out.write(header + ");" + body)
    print(f"drop_port: {target} without the port {port}")


if __name__ == "__main__":
    main()
