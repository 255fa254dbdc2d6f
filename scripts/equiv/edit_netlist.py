#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"error: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    missing = set(ports) - set(names)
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
    return text[:header.start()] + module + body + text[body_end:]


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("error: unbalanced parentheses")


def tie_pins(text, module, pin, width):
    """Ties one input pin of every instance of a module low."""
    pieces = []
    position = 0
    count = 0
    for instance in re.finditer(r"(?<![\w$\\])" + re.escape(module) + r"\s+(\\\S+\s|\w+)\s*\(", text):
        end = closing(text, instance.end() - 1)
        block = text[instance.end():end]
        connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", block)
        if not connection:
            continue
        start = instance.end() + connection.end() - 1
        stop = closing(text, start)
        pieces.append(text[position:start + 1] + f"{{{width}{{1'b0}}}}")
        position = stop
        count += 1
    if count == 0:
        sys.exit(f"error: no instance of {module} connects {pin}")
    return "".join(pieces) + text[position:], count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-pin", action="append", default=[], metavar="MODULE.PIN:WIDTH")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if arguments.remove_port:
        text = remove_ports(text, arguments.top, arguments.remove_port)
    for tie in arguments.tie_pin:
        target, width = tie.rsplit(":", 1)
        module, pin = target.split(".", 1)
        text, count = tie_pins(text, module, pin, int(width))
        print(f"{arguments.output}: {pin} of {count} instances of {module} tied low")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
