#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

MASK_BITS = 4096

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = IDENTIFIER + r"(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+(\[\d+\])$", r"\1", name)


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                cell["sequential"] = True
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                direction = match.group(1)
                if direction == "input":
                    cell["inputs"].append(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin and direction == "output":
                cell["outputs"][pin] = match.group(1)
    return cells


def to_python(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r"(\w+)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                # macros: their outputs are leaves
                for pin, net in pins.items():
                    self.driver.setdefault(net, (name, pin, "leaf"))
                continue
            for pin in cell["outputs"]:
                if pin in pins:
                    kind = "leaf" if cell["sequential"] else "gate"
                    self.driver[pins[pin]] = (name, pin, kind)
            if cell["sequential"] and "D" in pins:
                self.registers[name] = pins
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port, "port")

    def leaf_key(self, net):
        name, pin, kind = self.driver.get(net, ("", net, "undriven"))
        if kind == "port":
            return f"port:{pin}"
        if kind == "leaf":
            return f"pin:{name}/{pin}"
        if kind == "undriven":
            return f"undriven:{net}"
        return None

    def evaluate(self, nets, leaves):
        values = {}
        order = []
        stack = list(nets)
        state = {}
        while stack:
            net = stack.pop()
            if net in values:
                continue
            key = self.leaf_key(net)
            if key is not None:
                values[net] = leaves(key)
                continue
            name, pin, _ = self.driver[net]
            master, pins = self.instances[name]
            inputs = [pins[p] for p in self.library[master]["inputs"] if p in pins]
            if state.get(net) == "open":
                missing = [n for n in inputs if n not in values]
                if missing:
                    raise SystemExit(f"FAIL combinational loop through {name}")
                v = {p: values[pins[p]] for p in self.library[master]["inputs"] if p in pins}
                function = self.library[master]["outputs"][pin]
                values[net] = eval(to_python(function), {"v": v}) & ((1 << MASK_BITS) - 1)
                continue
            state[net] = "open"
            stack.append(net)
            stack.extend(n for n in inputs if n not in values)
        return values

    def cone(self, net):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf_key(current) is not None:
                continue
            seen.add(current)
            name, _, _ = self.driver[current]
            master, pins = self.instances[name]
            if name not in cells:
                cells.append(name)
            for pin in self.library[master]["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])
        return cells


def bus_name(register):
    return re.sub(r"\[\d+\](\$[^\[\]]*)?$", "[*]", register)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--differ", help="points that the equivalence checker found to differ")
    parser.add_argument("--prefix", default="change")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.released, library)
    new = Netlist(args.changed, library)

    missing = sorted(set(new.registers) - set(old.registers))
    if missing:
        print(f"FAIL {len(missing)} registers of the changed netlist are not in the released one, such as {missing[0]}")
        return 1

    generator = random.Random(args.seed)
    patterns = {}

    def leaves(key):
        if key.startswith("undriven:"):
            return 0
        if key not in patterns:
            patterns[key] = generator.getrandbits(MASK_BITS)
        return patterns[key]

    new_targets = {name: pins["D"] for name, pins in new.registers.items()}
    old_targets = {name: old.registers[name]["D"] for name in new_targets}
    outputs = [port for port, kind in new.ports.items() if kind == "output"]
    new_values = new.evaluate(list(new_targets.values()) + outputs, leaves)
    old_values = old.evaluate(list(old_targets.values()) + outputs, leaves)

    changed = sorted(name for name in new_targets
                     if new_values[new_targets[name]] != old_values[old_targets[name]])
    changed_outputs = sorted(port for port in outputs if new_values[port] != old_values[port])
    for pins_name in ("CLK", "RESET_B"):
        for name, pins in new.registers.items():
            if pins.get(pins_name) and old.registers[name].get(pins_name):
                if new.leaf_key(pins[pins_name]) != old.leaf_key(old.registers[name][pins_name]) \
                        and new.leaf_key(pins[pins_name]) is not None:
                    print(f"FAIL {name}: its {pins_name} pin comes from another source")
                    return 1
    # Random values rarely reach a rare instruction, so the checker's points
    # are added, and a bus that changes in one bit is taken whole.
    found_by_simulation = set(changed)
    if args.differ:
        with open(args.differ) as handle:
            for line in handle:
                point = line.strip()
                if not point:
                    continue
                name, _, kind = point.rpartition(":")
                if kind != "data" or name not in new_targets:
                    print(f"FAIL {point}: only the data of a register can be patched")
                    return 1
                changed.append(name)
    buses = {bus_name(name) for name in changed}
    changed = sorted(name for name in new_targets if bus_name(name) in buses)
    print(f"{len(found_by_simulation)} registers differ in simulation, "
          f"{len(changed)} are taken with their buses")

    if changed_outputs:
        print(f"FAIL outputs change, which the patch does not cover: {', '.join(changed_outputs[:8])}")
        return 1
    if not changed:
        print("FAIL no register changes its function")
        return 1

    # the new cone of each changed register, with nets named afresh
    cells = []
    for name in changed:
        for cell in new.cone(new_targets[name]):
            if cell not in cells:
                cells.append(cell)
    cell_names = {cell: f"{args.prefix}_{index}" for index, cell in enumerate(cells)}
    net_names = {}
    leaves_used = set()

    def reference(net):
        key = new.leaf_key(net)
        if key is not None:
            if key.startswith("undriven:"):
                raise SystemExit(f"FAIL the cone reads the undriven net {net}")
            leaves_used.add(key)
            kind, _, rest = key.partition(":")
            if kind == "port":
                return {"port": rest}
            instance, _, pin = rest.rpartition("/")
            if instance not in old.instances:
                raise SystemExit(f"FAIL the cone reads {instance}, which the released netlist lacks")
            return {"instance": instance, "pin": pin}
        if net not in net_names:
            net_names[net] = f"{args.prefix}_net_{len(net_names)}"
        return {"net": net_names[net]}

    patch_cells = []
    for cell in cells:
        master, pins = new.instances[cell]
        connections = {pin: reference(net) for pin, net in pins.items()}
        patch_cells.append({"name": cell_names[cell], "master": master, "from": cell, "pins": connections})
    reconnect = [{"instance": name, "pin": "D", "net": reference(new_targets[name])} for name in changed]

    def line(*fields):
        return " ".join("{" + str(field) + "}" for field in fields) + "\n"

    def target(reference):
        if "net" in reference:
            return ("net", reference["net"])
        if "port" in reference:
            return ("port", reference["port"])
        return ("instance", reference["instance"], reference["pin"])

    with open(args.patch, "w") as handle:
        for cell in patch_cells:
            handle.write(line("cell", cell["name"], cell["master"]))
        for cell in patch_cells:
            for pin, reference in sorted(cell["pins"].items()):
                handle.write(line("pin", cell["name"], pin, *target(reference)))
        for entry in reconnect:
            handle.write(line("reconnect", entry["instance"], entry["pin"], *target(entry["net"])))
    groups = {}
    for name in changed:
        groups.setdefault(bus_name(name), []).append(name)
    print(f"{len(changed)} registers change their function, {len(cells)} cells in their new cones, "
          f"{len(leaves_used)} leaves")
    for group, names in sorted(groups.items()):
        print(f"  {group}: {len(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
