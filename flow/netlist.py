import collections
import re


# SETTINGS
class Settings:
    """The set lines of flow/settings.tcl, and of a derivative's settings
    after it, whose lines replace the base's."""

    def __init__(self, paths):
        self.values = {}
        for path in [paths] if isinstance(paths, str) else paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
            start = end = match.end()
            if text[start] == "{":
                depth = 0
                while True:
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    end += 1
                    if depth == 0:
                        break
                value = text[start + 1:end - 1]
            else:
                while end < len(text) and not text[end].isspace():
                    end += 1
                value = text[start:end]
            self.values[match.group(1)] = value

    def word(self, name):
        return self.values[name].strip()

    def num(self, name):
        return float(self.values[name])

    def words(self, name):
        return self.values[name].split()

    def dict(self, name):
        items = self.words(name)
        return dict(zip(items[0::2], items[1::2]))

    def dict_of_lists(self, name):
        items = tcl_list(self.values[name])
        return {key: value.split() for key, value in zip(items[0::2], items[1::2])}


def tcl_list(text):
    """Words and braced groups of a Tcl list, braces taken off."""
    items, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, start = 0, index
            while True:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            items.append(text[start + 1:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


# LIBERTY
class Liberty:
    """Cell areas and pin directions."""

    def __init__(self, path):
        self.area = {}
        self.directions = collections.defaultdict(dict)
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell not in self.area:
                self.area[cell] = float(match.group(1))
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                self.directions[cell][pin] = match.group(1)
                pin = None


def scan_twin(master, cells):
    """Scan flop of the same function and drive, if the library has one."""
    match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+)$", master)
    if not match:
        return None
    twin = match.group(1) + "s" + match.group(2)
    return twin if twin in cells else None


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.pin_edges = {}
        self.pin_rects = {}
        self.directions = {}


def read_macro_lef(path):
    macros = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        macro = Macro(match.group(1))
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        width, height = float(size.group(1)), float(size.group(2))
        macro.size = (width, height)
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
            name, pin_body = pin.group(1), pin.group(2)
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            macro.directions[name] = direction.group(1).lower() if direction else "input"
            rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin_body)
            x1, y1, x2, y2 = (float(v) for v in rect.groups())
            macro.pin_rects[name] = (x1, y1, x2, y2)
            if y1 <= 0.01:
                edge = "S"
            elif y2 >= height - 0.01:
                edge = "N"
            elif x1 <= 0.01:
                edge = "W"
            elif x2 >= width - 0.01:
                edge = "E"
            else:
                edge = "I"
            macro.pin_edges[name] = edge
        macros[macro.name] = macro
    return macros


def read_tracks(path):
    """Pitch and offset of each routing layer, as {layer: ((px, ox), (py, oy))}."""
    tracks = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        pitch = re.search(r"PITCH\s+([\d.]+)(?:\s+([\d.]+))?", body)
        offset = re.search(r"OFFSET\s+([\d.]+)(?:\s+([\d.]+))?", body)
        px = float(pitch.group(1))
        py = float(pitch.group(2) or pitch.group(1))
        ox = float(offset.group(1)) if offset else px / 2
        oy = float(offset.group(2) or offset.group(1)) if offset else py / 2
        tracks[match.group(1)] = ((px, ox), (py, oy))
    return tracks


# NAMES
def hier_parts(name):
    """Split a flat name at the dots outside brackets."""
    parts, depth, current = [], 0, ""
    for char in name.lstrip("\\"):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else -1


# NETLIST
class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+"


class Netlist:
    """The top module of a flat Verilog netlist."""

    def __init__(self, path, library, macros):
        self.library = library
        self.macros = macros
        self.instances = {}
        self.ports = []
        text = open(path).read()
        module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        body = module.group(2)
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                                 body, re.M):
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
                else:
                    bits = [name]
                self.ports.append((match.group(1), name, bits))
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", body,
                                 re.M | re.S):
            master, name, connections = match.groups()
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            inst = Instance(name.lstrip("\\"), master)
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                expression = pin.group(2)
                if expression.startswith("{"):
                    nets = re.findall(NET, expression[1:-1])
                    width = len(nets)
                    for index, net in enumerate(nets):
                        inst.pins[f"{pin.group(1)}[{width - 1 - index}]"] = net.lstrip("\\")
                elif expression:
                    inst.pins[pin.group(1)] = expression.lstrip("\\")
            self.instances[inst.name] = inst
        self._loads = None

    def port_bits(self):
        return [bit for _, _, bits in self.ports for bit in bits]

    def direction(self, inst, pin):
        if inst.master in self.macros:
            directions = self.macros[inst.master].directions
            return directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin), "input"))
        return self.library.directions.get(inst.master, {}).get(pin, "input")

    def _index(self):
        self._drivers = {}
        self._loads = collections.defaultdict(list)
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if self.direction(inst, pin) == "output":
                    self._drivers[net] = inst.name
                else:
                    self._loads[net].append(inst.name)

    def connected(self, inst, pin):
        """Whether a macro pin (bus bits matched by name) reaches anything else."""
        if self._loads is None:
            self._index()
        names = [p for p in inst.pins if p == pin or re.sub(r"\[\d+\]$", "", p) == pin]
        for name in names:
            net = inst.pins[name]
            if re.match(r"\d+'", net):
                return True
            if self.direction(inst, name) == "output":
                if self._loads.get(net) or net in {b for b in self.port_bits()}:
                    return True
            elif net in self._drivers or net in self.port_bits():
                return True
        return False

    def attribute_units(self, unit_of):
        """Unit of each instance: its own name's, else that of the nearest named load."""
        if self._loads is None:
            self._index()
        labels = {}
        queue = collections.deque()
        for name in self.instances:
            unit = unit_of(name)
            if unit:
                labels[name] = unit
                queue.append(name)
        while queue:
            name = queue.popleft()
            inst = self.instances[name]
            for pin, net in inst.pins.items():
                if self.direction(inst, pin) == "output":
                    continue
                driver = self._drivers.get(net)
                if driver and driver not in labels:
                    labels[driver] = labels[name]
                    queue.append(driver)
        return labels


# DEF
class Def:
    """Components, pins and signal nets of a DEF, names kept escaped."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            if place:
                x, y = int(place.group(2)) / self.units, int(place.group(3)) / self.units
                orient = place.group(4)
            else:
                x = y = None
                orient = None
            self.components[match.group(1)] = (match.group(2), x, y, orient)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section, re.S):
            body = match.group(3)
            if "SPECIAL" in body.split("+ PORT")[0]:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            self.pins[match.group(1)] = {
                "net": match.group(2),
                "direction": direction.group(1) if direction else "INPUT",
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
            }
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", section):
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))


def unescape(name):
    return name.replace("\\", "")


def read_cell_pins(path):
    """Pin directions of every cell in a LEF, as {cell: {pin: direction}}."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$", match.group(2), re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
        cells[match.group(1)] = pins
    return cells
