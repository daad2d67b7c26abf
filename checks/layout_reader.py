# Readers for LEF, DEF and the flow settings

import os
import re
import subprocess


class CheckError(Exception):
    pass


# Orientations that swap width and height
ROTATED = {"W", "E", "FW", "FE"}

# DEF orientation names and their usual aliases
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                     "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def unescape(name):
    return name.replace("\\", "")


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{what} {path} can't be read: {error}")


# Flow settings

def read_settings(config_path):
    """Source the flow's Tcl settings in tclsh and return each variable as a list of words."""
    read_text(config_path, "flow settings")
    script = (
        "source [lindex $argv 0]\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {$name in {argv argv0 argc env errorInfo errorCode auto_path auto_index}} continue\n"
        "    if {[string match tcl_* $name] || [array exists $name]} continue\n"
        "    set value [set $name]\n"
        "    if {[catch {join $value \\x1f} words]} { set words $value }\n"
        "    puts \"$name\\x1e$words\"\n"
        "}\n")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", config_path], input=script, text=True,
                                capture_output=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not read {config_path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{config_path} failed in tclsh: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.split("\n"):
        if "\x1e" in line:
            name, words = line.split("\x1e", 1)
            settings[name] = words.split("\x1f") if words else []
    return settings


def setting(settings, name, kind=str):
    if name not in settings or not settings[name]:
        raise CheckError(f"the flow settings have no {name}")
    value = " ".join(settings[name])
    try:
        return kind(value)
    except ValueError:
        raise CheckError(f"flow setting {name} = {value!r} is not a {kind.__name__}")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self, direction=None):
        return [pin for pin in self.pins.values()
                if pin.use not in ("POWER", "GROUND")
                and (direction is None or pin.direction == direction)]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise CheckError(f"LEF block {name} has no END")


def parse_pin(tokens, index, pin):
    layer = ""
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == pin.name:
            return index + 2
        if word == "DIRECTION":
            pin.direction = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif word == "USE":
            pin.use = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif word == "LAYER":
            layer = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif word == "RECT":
            numbers = []
            index += 1
            while tokens[index] != ";":
                if re.match(r"^-?[\d.]+$", tokens[index]):
                    numbers.append(float(tokens[index]))
                index += 1
            if len(numbers) >= 4:
                pin.shapes.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            index += 1
        elif word == "POLYGON":
            numbers = []
            index += 1
            while tokens[index] != ";":
                if re.match(r"^-?[\d.]+$", tokens[index]):
                    numbers.append(float(tokens[index]))
                index += 1
            xs = numbers[0::2]
            ys = numbers[1::2]
            if xs and ys:
                pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            index += 1
        elif word in ("PORT", "END"):
            index += 1
        else:
            index = skip_statement(tokens, index)
    raise CheckError(f"LEF pin {pin.name} has no END")


def parse_macro(tokens, index, macro):
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro.name:
            return index + 2
        if word == "CLASS":
            end = skip_statement(tokens, index)
            macro.kind = " ".join(tokens[index + 1:end - 1])
            index = end
        elif word == "SIZE":
            macro.width = float(tokens[index + 1])
            macro.height = float(tokens[index + 3])
            index = skip_statement(tokens, index)
        elif word == "PIN":
            pin = Pin(tokens[index + 1])
            index = parse_pin(tokens, index + 2, pin)
            macro.pins[pin.name] = pin
        elif word == "OBS":
            index += 1
            while index < len(tokens) and tokens[index] != "END":
                index = skip_statement(tokens, index)
            index += 1
        else:
            index = skip_statement(tokens, index)
    raise CheckError(f"LEF macro {macro.name} has no END")


class Library:
    def __init__(self):
        self.macros = {}
        self.routing_layers = []
        self.sites = {}

    def macro(self, name):
        if name not in self.macros:
            raise CheckError(f"no LEF view of {name}")
        return self.macros[name]


def read_lefs(paths):
    library = Library()
    for path in paths:
        tokens = lef_tokens(read_text(path, "LEF"))
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "MACRO":
                macro = Macro(tokens[index + 1])
                index = parse_macro(tokens, index + 2, macro)
                library.macros[macro.name] = macro
            elif word == "LAYER":
                name = tokens[index + 1]
                end = skip_block(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
                    library.routing_layers.append(name)
                index = end
            elif word == "SITE":
                name = tokens[index + 1]
                end = skip_block(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if "SIZE" in body:
                    size = body.index("SIZE")
                    library.sites[name] = (float(body[size + 1]), float(body[size + 3]))
                index = end
            elif word in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_block(tokens, index + 1, word)
            elif word == "END":
                index += 2
            else:
                index = skip_statement(tokens, index)
    return library


# DEF

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.nets = {}
        self.has_nets = False


POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(lines):
    """Join the lines of one DEF section into statements that start with '-'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("-") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
    if text:
        yield " ".join(text)


def read_def(path, with_nets=True):
    design = Design()
    section = None
    body = []
    net_name = None
    net_pins = []
    net_done = False
    if not path or not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"DEF {path} can't be read: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design.name = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design.units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("ROW "):
                    design.rows.append(stripped.split())
                elif stripped.split()[:1] and stripped.split()[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = stripped.split()[0]
                    body = []
                elif stripped.startswith(("NETS ", "SPECIALNETS ")) and with_nets:
                    section = "NETS"
                    design.has_nets = True
                elif stripped.startswith(("NETS ", "SPECIALNETS ", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                                          "FILLS", "PROPERTYDEFINITIONS", "STYLES")):
                    section = "SKIP"
                continue
            if stripped.startswith("END ") and stripped.split()[1] in (
                    "COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
                    "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES"):
                if section == "COMPONENTS":
                    read_components(design, body)
                elif section == "PINS":
                    read_ports(design, body)
                elif section == "BLOCKAGES":
                    read_blockages(design, body)
                elif section == "NETS" and net_name is not None:
                    design.nets.setdefault(net_name, []).extend(net_pins)
                section = None
                net_name = None
                continue
            if section in ("COMPONENTS", "PINS", "BLOCKAGES"):
                body.append(line)
            elif section == "NETS":
                if stripped.startswith("- "):
                    if net_name is not None:
                        design.nets.setdefault(net_name, []).extend(net_pins)
                    words = stripped.split(None, 2)
                    net_name = unescape(words[1])
                    net_pins = []
                    net_done = False
                    stripped = words[2] if len(words) > 2 else ""
                if not net_done and net_name is not None:
                    head = stripped
                    for mark in ("+", ";"):
                        if mark in head:
                            head = head.split(mark, 1)[0]
                            net_done = True
                    for instance, pin in CONNECTION.findall(head):
                        if instance != "*":
                            net_pins.append((unescape(instance), unescape(pin)))
    if design.die is None:
        raise CheckError(f"DEF {path} has no DIEAREA")
    if not design.components:
        raise CheckError(f"DEF {path} has no COMPONENTS")
    return design


def read_components(design, lines):
    for text in statements(lines):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = unescape(words[1])
        placed = PLACEMENT.search(text)
        if placed:
            status, x, y, orient = placed.groups()
            design.components[name] = Component(name, words[2], status, int(x), int(y), orient)
        else:
            design.components[name] = Component(name, words[2], "UNPLACED", 0, 0, "N")


def read_ports(design, lines):
    for text in statements(lines):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            continue
        port = {"net": unescape(words[1]), "direction": "", "use": "SIGNAL", "special": "SPECIAL" in words}
        for key, field in (("NET", "net"), ("DIRECTION", "direction"), ("USE", "use")):
            if key in words and words.index(key) + 1 < len(words):
                port[field] = unescape(words[words.index(key) + 1])
        design.ports[unescape(words[1])] = port


def read_blockages(design, lines):
    for text in statements(lines):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            continue
        density = None
        if "PARTIAL" in words:
            density = float(words[words.index("PARTIAL") + 1])
        points = [(int(x), int(y)) for x, y in POINT.findall(text)]
        boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                 for a, b in zip(points[0::2], points[1::2])]
        design.blockages.append({"kind": words[1], "density": density, "boxes": boxes})


def place_boxes(design, library):
    """Give each placed component its box in um, from its master's size and orientation."""
    scale = design.units
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            continue
        width, height = macro.width, macro.height
        if component.orient in ROTATED:
            width, height = height, width
        x = component.x / scale
        y = component.y / scale
        component.box = (x, y, x + width, y + height)


def transform(component, macro, x, y):
    """Move a point of a master into the die, by its component's orientation (DEF rules)."""
    width, height = macro.width, macro.height
    orient = component.orient
    if orient == "N":
        px, py = x, y
    elif orient == "S":
        px, py = width - x, height - y
    elif orient == "FN":
        px, py = width - x, y
    elif orient == "FS":
        px, py = x, height - y
    elif orient == "W":
        px, py = height - y, x
    elif orient == "E":
        px, py = y, width - x
    elif orient == "FW":
        px, py = y, x
    elif orient == "FE":
        px, py = height - y, width - x
    else:
        raise CheckError(f"unknown orientation {orient} of {component.name}")
    return component.box[0] + px, component.box[1] + py


def row_boxes(design, library):
    """Each row's box in um."""
    scale = design.units
    boxes = []
    for words in design.rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        site = words[2]
        if site not in library.sites:
            raise CheckError(f"no LEF view of row site {site}")
        site_width, site_height = library.sites[site]
        x, y = int(words[3]) / scale, int(words[4]) / scale
        count_x, count_y = int(words[7]), int(words[9])
        boxes.append((words[1], x, y, x + count_x * site_width, y + count_y * site_height))
    return boxes


def core_box(design, library):
    """The core is the box around the rows, as the layout database takes it, in um."""
    if not design.rows:
        raise CheckError("the DEF has no rows, so its core area is unknown")
    boxes = [box[1:] for box in row_boxes(design, library)]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def net_index(design):
    """Map each (instance, pin) to its net."""
    index = {}
    for net, pins in design.nets.items():
        for pin in pins:
            index[pin] = net
    return index
