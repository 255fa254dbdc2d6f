import glob
import os
import re

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")


class CannotRun(Exception):
    pass


def latest_layout(folder, suffix):
    """final.SUFFIX once written, else the highest numbered stage's."""
    final = os.path.join(folder, "final" + suffix)
    if os.path.exists(final):
        return final
    stages = sorted(glob.glob(os.path.join(folder, "[0-9]_*" + suffix)),
                    key=lambda path: int(os.path.basename(path).split("_")[0]))
    if not stages:
        raise CannotRun(f"no layout in {folder}")
    return stages[-1]


def statements(text):
    return [statement.split() for statement in text.split(";")]


def section(text, name, path):
    match = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name + r"\b", text, re.S | re.M)
    if not match:
        raise CannotRun(f"no {name} section in {path}")
    return match.group(1)


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.layer_widths = {}
        self.routing_layers = set()
        self.via_layers = {}
        for path in paths:
            if not os.path.exists(path):
                raise CannotRun(f"no LEF {path}")
            self._read(path)

    def _read(self, path):
        block = None
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key == "PROPERTYDEFINITIONS":
                    block, name = key, None
                elif key in ("MACRO", "LAYER", "VIA") and len(words) > 1:
                    block, name = key, words[1]
                    if key == "MACRO":
                        self.macros[name] = {"size": None, "class": None}
                    elif key == "VIA":
                        self.via_layers[name] = []
                continue
            if key == "END" and len(words) > 1 and words[1] == (name or block):
                block = None
                continue
            if block == "MACRO" and key == "SIZE":
                self.macros[name]["size"] = (float(words[1]), float(words[3]))
            elif block == "MACRO" and key == "CLASS":
                self.macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif block == "LAYER" and key == "TYPE" and words[1].startswith("ROUTING"):
                self.routing_layers.add(name)
            elif block == "LAYER" and key == "WIDTH" and name not in self.layer_widths:
                self.layer_widths[name] = float(words[1])
            elif block == "VIA" and key == "LAYER":
                self.via_layers[name].append(words[1].rstrip(";"))

    def size(self, master):
        macro = self.macros.get(master)
        if not macro or not macro["size"]:
            raise CannotRun(f"no LEF size for {master}")
        return macro["size"]


def standard_lefs():
    return [os.path.join(PLATFORM_LEF, "sg13g2_tech.lef"), os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef")] \
        + sorted(glob.glob(os.path.join(SRAM_LEF, "RM_IHPSG13_*.lef")))


class Def:
    def __init__(self, path, lef=None):
        if not os.path.exists(path):
            raise CannotRun(f"no DEF {path}")
        self.path = path
        self.text = open(path).read()
        self.lef = lef
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", self.text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.text, re.M)
        if not units or not die:
            raise CannotRun(f"no UNITS or DIEAREA in {path}")
        self.units = float(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.via_layers = dict(lef.via_layers) if lef else {}
        if re.search(r"^\s*VIAS\s+\d+", self.text, re.M):
            for words in statements(section(self.text, "VIAS", path)):
                if words and words[0] == "-":
                    layers = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
                    if "LAYERS" in words:
                        at = words.index("LAYERS")
                        layers += words[at + 1:at + 4]
                    self.via_layers[words[1]] = layers

    def components(self):
        found = []
        for words in statements(section(self.text, "COMPONENTS", self.path)):
            if len(words) < 3 or words[0] != "-":
                continue
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units, words[at + 5])
            found.append({"name": words[1], "master": words[2], "place": place,
                          "source": words[words.index("SOURCE") + 1] if "SOURCE" in words else None})
        return found

    def box(self, component):
        """The placed outline of a component, from its LEF size and orientation."""
        width, height = self.lef.size(component["master"])
        x, y, orient = component["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def wires(self, layer, special=True, regular=True):
        """Rectangles of one layer's wiring, each as (net, x0, y0, x1, y1) in um."""
        found = []
        for name, wanted in (("SPECIALNETS", special), ("NETS", regular)):
            if not wanted or not re.search(r"^\s*" + name + r"\s+\d+", self.text, re.M):
                continue
            for words in statements(section(self.text, name, self.path)):
                if words and words[0] == "-":
                    found += self._net_wires(words, layer, name == "SPECIALNETS")
        return found

    def _net_wires(self, words, layer, special):
        net = words[1]
        found = []
        index = 0
        count = len(words)
        while index < count:
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "NOSHIELD") and index + 1 < count:
                if word == "SHIELD":
                    index += 1
                index += 1
                current = words[index]
                index += 1
                width = None
                if special and index < count and re.fullmatch(r"\d+", words[index]):
                    width = int(words[index]) / self.units
                    index += 1
                if width is None:
                    width = self.lef.layer_widths.get(current, 0.0) if self.lef else 0.0
                last = None
                while index < count and words[index] != "NEW":
                    if words[index] == "+":
                        if index + 1 < count and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                            index += 3
                            continue
                        break
                    if words[index] == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        x = last[0] if values[0] == "*" else int(values[0]) / self.units
                        y = last[1] if values[1] == "*" else int(values[1]) / self.units
                        extension = width / 2
                        if special:
                            extension = 0.0
                        if len(values) > 2:
                            extension = int(values[2]) / self.units
                        point = (x, y)
                        if last is not None and current == layer:
                            found.append((net,) + segment(last, point, width, extension))
                        last = point
                        index = close + 1
                    elif words[index] == "RECT" and not special:
                        index += 6
                    elif words[index] == "MASK":
                        index += 2
                    else:
                        # a via; the wire goes on from its other metal
                        metals = [name for name in self.via_layers.get(words[index], [])
                                  if self.lef and name in self.lef.routing_layers and name != current]
                        if metals:
                            current = metals[0]
                        index += 1
                continue
            if word == "POLYGON" and index + 1 < count and words[index + 1] == layer:
                raise CannotRun(f"a {layer} polygon of net {net} is not read")
            if word == "RECT" and special and index + 1 < count and words[index + 2] == "(":
                rect_layer = words[index + 1]
                values = [int(value) / self.units for value in words[index + 3:index + 5] + words[index + 7:index + 9]]
                if rect_layer == layer:
                    found.append((net, min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
                index += 10
                continue
            index += 1
        return found

    def pin_shapes(self, layer):
        """Port shapes of one layer, as (net, x0, y0, x1, y1) in um."""
        found = []
        for words in statements(section(self.text, "PINS", self.path)):
            if not words or words[0] != "-":
                continue
            net = words[words.index("NET") + 1] if "NET" in words else words[1]
            waiting = []
            for at, word in enumerate(words):
                if word == "POLYGON" and words[at + 1] == layer:
                    raise CannotRun(f"a {layer} polygon of pin {words[1]} is not read")
                if word == "LAYER" and words[at + 1] == layer:
                    waiting.append([int(words[at + offset]) / self.units for offset in (3, 4, 7, 8)])
                elif word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units, words[at + 5])
                    found += [(net,) + oriented(values, place) for values in waiting]
                    waiting = []
            if waiting:
                raise CannotRun(f"pin {words[1]} has {layer} shapes but no place")
        return found


def segment(start, end, width, extension):
    half = width / 2
    if start[1] == end[1]:
        x0, x1 = sorted((start[0], end[0]))
        return (x0 - extension, start[1] - half, x1 + extension, start[1] + half)
    y0, y1 = sorted((start[1], end[1]))
    return (start[0] - half, y0 - extension, start[0] + half, y1 + extension)


def oriented(values, place):
    x0, y0, x1, y1 = values
    x, y, orient = place
    corners = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "E": lambda u, v: (v, -u),
               "W": lambda u, v: (-v, u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
               "FE": lambda u, v: (v, u), "FW": lambda u, v: (-v, -u)}[orient]
    a = corners(x0, y0)
    b = corners(x1, y1)
    return (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))
