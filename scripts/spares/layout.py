# LEF and DEF readers for the spare-cell check

import re

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
HALO = re.compile(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SECTION = re.compile(r"(COMPONENTS|NETS|PINS|BLOCKAGES)\s+(\d+)\s*;")
NET_START = re.compile(r"-\s+(\S+)(.*)$")


class ParseError(Exception):
    pass


def plain_name(name):
    """Return a DEF name without the escapes of its bus brackets and dividers."""
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_inputs(self):
        return sorted(pin for pin, (direction, use) in self.pins.items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND"))

    def is_physical(self):
        return self.kind in PHYSICAL_CLASSES or self.kind.startswith("ENDCAP")

    def is_block(self):
        return self.kind.startswith("BLOCK") or self.kind.startswith("PAD") or self.kind.startswith("RING")


def read_lefs(paths):
    """Return ({macro: Macro}, {site: (width, height)}) from LEF files, in um; the first definition wins."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            macro = None
            site = None
            pin = None
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) >= 2:
                    macro = Macro(words[1])
                    pin = None
                elif keyword == "SITE" and len(words) >= 2 and macro is None:
                    site = words[1]
                elif keyword == "END" and len(words) >= 2:
                    if macro is not None and pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro.name:
                        if macro.kind is None or macro.width is None:
                            raise ParseError(f"{path}:{number}: macro {macro.name} has no CLASS or SIZE")
                        macro.pins = {name: tuple(value) for name, value in macro.pins.items()}
                        macros.setdefault(macro.name, macro)
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
                elif keyword == "CLASS" and macro is not None and pin is None and macro.kind is None:
                    macro.kind = " ".join(words[1:])
                elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if macro is not None and pin is None:
                        macro.width, macro.height = size
                    elif site is not None:
                        sites.setdefault(site, size)
                elif keyword == "PIN" and macro is not None and len(words) >= 2:
                    pin = words[1]
                    macro.pins[pin] = ["", ""]
                elif keyword == "DIRECTION" and pin is not None and len(words) >= 2:
                    macro.pins[pin][0] = words[1]
                elif keyword == "USE" and pin is not None and len(words) >= 2:
                    macro.pins[pin][1] = words[1]
    if not macros:
        raise ParseError(f"no MACRO in {' '.join(paths)}")
    return macros, sites


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "halo")

    def __init__(self, name, master, x, y, orient, halo):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.halo = halo

    def outline(self, macro):
        """Lower left and upper right corner in um."""
        width, height = macro.width, macro.height
        if self.orient in ROTATED:
            width, height = height, width
        return self.x, self.y, self.x + width, self.y + height

    def centre(self, macro):
        x0, y0, x1, y1 = self.outline(macro)
        return (x0 + x1) / 2, (y0 + y1) / 2


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.physical = 0
        self.unplaced = []
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.instance_pins = {}


class Lines:
    """Numbered lines of a file, shared by the section readers."""

    def __init__(self, handle, path):
        self.handle = handle
        self.path = path
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = self.handle.readline()
        if not line:
            raise StopIteration
        self.number += 1
        return line.strip()

    def where(self):
        return f"{self.path}:{self.number}"


def section_statements(lines, section):
    """Yield the ';'-ended statements of a section, joined to one line, up to its END line."""
    text = []
    for stripped in lines:
        if not text:
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.startswith("END"):
                if stripped.split()[1:2] != [section]:
                    raise ParseError(f"{lines.where()}: '{stripped}' inside section {section}")
                return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ParseError(f"{lines.path}: section {section} has no END")


def read_components(design, lines, macros, units):
    found = 0
    for statement in section_statements(lines, "COMPONENTS"):
        found += 1
        match = COMPONENT.fullmatch(statement)
        if not match:
            raise ParseError(f"{lines.where()}: unparsed component '{statement[:120]}'")
        name, master, rest = match.groups()
        macro = macros.get(master)
        if macro is None:
            raise ParseError(f"{lines.where()}: master {master} of {name} is in no LEF")
        if macro.is_physical():
            design.physical += 1
            continue
        placement = PLACEMENT.search(rest)
        halo = HALO.search(rest)
        if placement:
            orient = placement.group(4)
            if orient not in ORIENTATIONS:
                raise ParseError(f"{lines.where()}: orientation {orient} of {name}")
            x = int(placement.group(2)) / units
            y = int(placement.group(3)) / units
        elif "UNPLACED" in rest.split():
            design.unplaced.append(plain_name(name))
            x = y = None
            orient = "N"
        else:
            raise ParseError(f"{lines.where()}: unparsed placement of {name} '{rest.strip()[:80]}'")
        halo_um = tuple(int(value) / units for value in halo.groups()) if halo else None
        design.components[plain_name(name)] = Component(plain_name(name), master, x, y, orient, halo_um)
    return found


def read_pins(design, lines, macros, units):
    found = 0
    for statement in section_statements(lines, "PINS"):
        found += 1
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{lines.where()}: unparsed pin '{statement[:120]}'")
        direction = ""
        net = None
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "NET":
                net = words[index + 1]
        design.pins[plain_name(words[1])] = (direction, plain_name(net) if net else None)
    return found


def read_blockages(design, lines, macros, units):
    found = 0
    for statement in section_statements(lines, "BLOCKAGES"):
        found += 1
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{lines.where()}: unparsed blockage '{statement[:120]}'")
        if words[1] != "PLACEMENT":
            continue
        if "POLYGON" in words:
            raise ParseError(f"{lines.where()}: placement blockage polygon, which the check does not read")
        rectangles = RECT.findall(statement)
        if not rectangles:
            raise ParseError(f"{lines.where()}: placement blockage without a RECT")
        for rectangle in rectangles:
            x0, y0, x1, y1 = (int(value) / units for value in rectangle)
            design.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return found


def read_nets(design, lines, macros, units):
    """Read each net's connections, which come before its first '+' option; routing is skipped."""
    found = 0
    name = None
    head = []
    in_options = False
    for stripped in lines:
        if name is None:
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.startswith("END"):
                if stripped.split()[1:2] != ["NETS"]:
                    raise ParseError(f"{lines.where()}: '{stripped}' inside section NETS")
                return found
            match = NET_START.match(stripped)
            if not match:
                raise ParseError(f"{lines.where()}: unparsed net line '{stripped[:120]}'")
            name = plain_name(match.group(1))
            stripped = match.group(2)
            head = []
            in_options = False
            found += 1
        ended = stripped.endswith(";")
        if not in_options:
            text = stripped[:-1] if ended else stripped
            cut = re.search(r"(^|\s)\+(\s|$)", text)
            if cut:
                text = text[:cut.start()]
                in_options = True
            head.append(text)
        if ended:
            connections = []
            for instance, pin in CONNECTION.findall(" ".join(head)):
                connection = (plain_name(instance), plain_name(pin))
                connections.append(connection)
                if instance != "PIN":
                    design.instance_pins.setdefault(connection[0], {})[connection[1]] = name
            design.nets[name] = connections
            name = None
    raise ParseError(f"{lines.path}: section NETS has no END")


def skip_section(lines, section):
    found = 0
    for statement in section_statements(lines, section):
        found += 1
    return found


READERS = {"COMPONENTS": read_components, "NETS": read_nets, "PINS": read_pins, "BLOCKAGES": read_blockages}
SKIPPED = {"VIAS", "SPECIALNETS", "GROUPS", "NONDEFAULTRULES", "REGIONS", "FILLS", "STYLES", "SCANCHAINS",
           "PROPERTYDEFINITIONS", "SLOTS"}


def skip_to_end(lines, section):
    for stripped in lines:
        if stripped.startswith("END") and stripped.split()[1:2] == [section]:
            return
    raise ParseError(f"{lines.path}: section {section} has no END")


def read_def(path, macros, want_nets=True):
    """Read the parts of a DEF that the check needs; raise ParseError on any line of them it cannot read."""
    design = Design(path)
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        lines = Lines(handle, path)
        for stripped in lines:
            if not stripped or stripped.startswith("#"):
                continue
            keyword = stripped.split()[0]
            if keyword in SKIPPED:
                skip_to_end(lines, keyword)
            elif keyword == "DESIGN":
                design.name = stripped.split()[1]
            elif keyword == "UNITS":
                words = stripped.split()
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ParseError(f"{lines.where()}: unparsed UNITS line '{stripped}'")
                design.units = float(words[3])
            elif keyword == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(points) != 4 or design.units is None:
                    raise ParseError(f"{lines.where()}: DIEAREA is not a rectangle after UNITS")
                design.die = [value / design.units for value in points]
            elif keyword == "ROW":
                match = ROW.fullmatch(stripped)
                if not match:
                    raise ParseError(f"{lines.where()}: unparsed ROW line '{stripped}'")
                design.rows.append(match.groups())
            elif keyword in READERS:
                match = SECTION.fullmatch(stripped)
                if not match or design.units is None:
                    raise ParseError(f"{lines.where()}: unparsed section line '{stripped}' or no UNITS before it")
                counts[keyword] = int(match.group(2))
                if keyword == "NETS" and not want_nets:
                    found = skip_section(lines, keyword)
                else:
                    found = READERS[keyword](design, lines, macros, design.units)
                if found != counts[keyword]:
                    raise ParseError(f"{path}: section {keyword} holds {found} entries, its header says "
                                     f"{counts[keyword]}")
    for required in ("COMPONENTS", "PINS") + (("NETS",) if want_nets else ()):
        if required not in counts:
            raise ParseError(f"{path}: no {required} section")
    if design.die is None:
        raise ParseError(f"{path}: no DIEAREA line")
    return design
