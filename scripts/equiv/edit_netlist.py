#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST TOP OUTPUT PORT...")
    source, top, output = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"error: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    missing = ports - set(names)
    if missing:
        sys.exit(f"error: {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # declarations become wires of the same width
    for port in ports:
        pattern = re.compile(r"^(\s*)(output|input|inout)(\s+(?:wire\s+)?(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire {match.group(4) or ''} {port};", body)
        if count != 1:
            sys.exit(f"error: no single declaration of port {port} in {top}")

    module = f"module {top}(" + ",\n    ".join(kept) + ");"
    with open(output, "w") as handle:
        handle.write(text[:header.start()] + module + body + text[body_end:])
    print(f"{output}: {len(ports)} ports of {top} made wires")


if __name__ == "__main__":
    main()
