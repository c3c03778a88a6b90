# ============================================================================
# layout_db.py : DEF and LEF reading for the layout checks
# ============================================================================
"""Reads the parts of LEF and DEF files that the layout checks use.

Anything inside a section that is read but not understood raises
LayoutError, so that a check never passes on a file it could not read.
"""

import os
import re


class LayoutError(Exception):
    pass


def plain(name):
    """Instance and net names without DEF escapes."""
    return name.replace("\\", "")


# ---------------------------------------------------------------- LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = None
        self.height = None
        self.pins = {}

    def area(self):
        return self.width * self.height


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise LayoutError(f"missing LEF {path}")
        with open(path) as handle:
            lines = handle.read().split("\n")
        macro = None
        pin = None
        site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
                continue
            if site is not None:
                if words[0] == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                self.macros[macro.name] = macro
                continue
            if macro is None:
                continue
            if words[0] == "CLASS" and pin is None:
                macro.cls = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and pin is None:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macro.pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro.pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    if macro.width is None:
                        raise LayoutError(f"LEF macro {macro.name} has no SIZE in {path}")
                    macro = None

    def macro(self, name):
        if name not in self.macros:
            raise LayoutError(f"no LEF view of {name}")
        return self.macros[name]


def kit_library(views_dir):
    """The standard cells of the platform and the flow's SRAM view."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "sky130hd", "lef")
    library = Library()
    library.read(os.path.join(platform, "sky130_fd_sc_hd.tlef"))
    library.read(os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
    sram = os.path.join(views_dir, "sky130_sram_1kbyte_1rw1r_32x256_8.lef")
    library.read(sram)
    return library


# ---------------------------------------------------------------- DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "box")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.box = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = ""
        self.use = "SIGNAL"
        self.layers = []
        self.shapes = []
        self.x = self.y = None
        self.orient = "N"


class Design:
    """Die, core rows, components, pins, blockages, regions, groups and nets."""

    def __init__(self, path, library):
        if not os.path.isfile(path):
            raise LayoutError(f"missing DEF {path}")
        self.path = path
        self.library = library
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.special_layers = set()
        self.route_layers = set()
        self.sections = set()
        self._read()
        self._outline()

    # -------------------------------------------------------------- tokens
    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"(?m)(^|\s)#[^\n]*", " ", text)
        tokens = text.split()
        self._tokens = tokens
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word == "END" and position + 1 < count and tokens[position + 1] == "DESIGN":
                self.sections.add("END DESIGN")
                break
            handler = {
                "COMPONENTS": self._components,
                "PINS": self._pins,
                "BLOCKAGES": self._blockages,
                "REGIONS": self._regions,
                "GROUPS": self._groups,
                "NETS": self._nets,
                "SPECIALNETS": self._special_nets,
            }.get(word)
            if handler is not None and tokens[position + 2] == ";":
                self.sections.add(word)
                position = handler(position + 3)
                continue
            if word in ("VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
                position = self._skip_section(position, word)
                continue
            end = self._statement_end(position)
            self._header(tokens[position:end])
            position = end + 1
        if "END DESIGN" not in self.sections:
            raise LayoutError(f"{self.path} ends without END DESIGN")
        if self.units is None or self.die is None:
            raise LayoutError(f"{self.path} has no UNITS or DIEAREA")
        del self._tokens

    def _statement_end(self, position):
        tokens = self._tokens
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position >= len(tokens):
            raise LayoutError(f"{self.path}: statement without ';' at the end of the file")
        return position

    def _skip_section(self, position, word):
        tokens = self._tokens
        while position < len(tokens) - 1:
            if tokens[position] == "END" and tokens[position + 1] == word:
                return position + 2
            position += 1
        raise LayoutError(f"{self.path}: section {word} has no END")

    def _header(self, words):
        if not words:
            return
        head = words[0]
        if head == "UNITS":
            self.units = int(words[3])
        elif head == "DIEAREA":
            points = self._points(words[1:])
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            site = words[2]
            x, y = int(words[3]), int(words[4])
            nx, ny = int(words[7]), int(words[9])
            sx = int(words[11]) if len(words) > 11 else 0
            self.rows.append((site, x, y, words[5], nx, ny, sx))
        elif head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"):
            pass
        else:
            raise LayoutError(f"{self.path}: unread statement {' '.join(words[:6])}")

    @staticmethod
    def _points(words):
        points = []
        previous = None
        index = 0
        while index < len(words):
            if words[index] == "(":
                x = words[index + 1]
                y = words[index + 2]
                if words[index + 3] != ")":
                    raise LayoutError(f"bad point {' '.join(words[index:index + 4])}")
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y)
                points.append(previous)
                index += 4
            else:
                index += 1
        return points

    # -------------------------------------------------------------- sections
    def _components(self, position):
        tokens = self._tokens
        while True:
            word = tokens[position]
            if word == "END":
                if tokens[position + 1] != "COMPONENTS":
                    raise LayoutError(f"{self.path}: COMPONENTS ends badly")
                return position + 2
            if word != "-":
                raise LayoutError(f"{self.path}: unread component text '{word}'")
            end = self._statement_end(position)
            words = tokens[position + 1:end]
            component = Component(plain(words[0]), words[1])
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise LayoutError(f"{self.path}: unread component text in {words[0]}")
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    component.status = key
                    component.x = int(words[index + 3])
                    component.y = int(words[index + 4])
                    component.orient = words[index + 6]
                    index += 7
                elif key == "UNPLACED":
                    component.status = key
                    index += 2
                elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                    index += 3
                elif key == "HALO":
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise LayoutError(f"{self.path}: unread component field {key} in {words[0]}")
            self.components[component.name] = component
            position = end + 1

    def _pins(self, position):
        tokens = self._tokens
        while True:
            word = tokens[position]
            if word == "END":
                return position + 2
            if word != "-":
                raise LayoutError(f"{self.path}: unread pin text '{word}'")
            end = self._statement_end(position)
            words = tokens[position + 1:end]
            pin = Pin(plain(words[0]))
            index = 1
            while index < len(words):
                if words[index] != "+":
                    raise LayoutError(f"{self.path}: unread pin text in {pin.name}: {words[index]}")
                key = words[index + 1]
                if key == "NET":
                    pin.net = plain(words[index + 2])
                    index += 3
                elif key == "DIRECTION":
                    pin.direction = words[index + 2]
                    index += 3
                elif key == "USE":
                    pin.use = words[index + 2]
                    index += 3
                elif key == "SPECIAL":
                    index += 2
                elif key == "PORT":
                    index += 2
                elif key == "LAYER":
                    layer = words[index + 2]
                    index += 3
                    if words[index] == "MASK":
                        index += 2
                    if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                        index += 2
                    (x0, y0), (x1, y1) = self._points(words[index:index + 8])
                    pin.layers.append(layer)
                    pin.shapes.append((layer, x0, y0, x1, y1))
                    index += 8
                elif key in ("PLACED", "FIXED", "COVER"):
                    pin.x = int(words[index + 3])
                    pin.y = int(words[index + 4])
                    pin.orient = words[index + 6]
                    index += 7
                else:
                    raise LayoutError(f"{self.path}: unread pin field {key} in {pin.name}")
            self.pins[pin.name] = pin
            position = end + 1

    def _blockages(self, position):
        tokens = self._tokens
        while True:
            word = tokens[position]
            if word == "END":
                return position + 2
            end = self._statement_end(position)
            words = tokens[position + 1:end]
            kind = words[0]
            soft = "SOFT" in words
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            points = self._points(words)
            for first in range(0, len(points) - 1, 2):
                (x0, y0), (x1, y1) = points[first], points[first + 1]
                self.blockages.append({"kind": kind, "soft": soft, "layer": layer,
                                       "box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))})
            position = end + 1

    def _regions(self, position):
        tokens = self._tokens
        while True:
            word = tokens[position]
            if word == "END":
                return position + 2
            end = self._statement_end(position)
            words = tokens[position + 1:end]
            points = self._points(words)
            boxes = []
            for first in range(0, len(points) - 1, 2):
                (x0, y0), (x1, y1) = points[first], points[first + 1]
                boxes.append((x0, y0, x1, y1))
            kind = words[words.index("TYPE") + 1] if "TYPE" in words else ""
            self.regions[plain(words[0])] = {"type": kind, "boxes": boxes}
            position = end + 1

    def _groups(self, position):
        tokens = self._tokens
        while True:
            word = tokens[position]
            if word == "END":
                return position + 2
            end = self._statement_end(position)
            words = tokens[position + 1:end]
            members = []
            region = None
            index = 1
            while index < len(words):
                if words[index] == "+":
                    if words[index + 1] == "REGION":
                        region = plain(words[index + 2])
                    index += 3
                else:
                    members.append(plain(words[index]))
                    index += 1
            self.groups[plain(words[0])] = {"region": region, "members": members}
            position = end + 1

    def _nets(self, position):
        tokens = self._tokens
        while True:
            word = tokens[position]
            if word == "END":
                return position + 2
            if word != "-":
                raise LayoutError(f"{self.path}: unread net text '{word}'")
            end = self._statement_end(position)
            name = plain(tokens[position + 1])
            terminals = []
            index = position + 2
            while index < end and tokens[index] == "(":
                owner = tokens[index + 1]
                pin = tokens[index + 2]
                if tokens[index + 3] != ")":
                    raise LayoutError(f"{self.path}: unread connection in net {name}")
                terminals.append((None if owner == "PIN" else plain(owner), plain(pin)))
                index += 4
            if index < end and tokens[index] != "+":
                raise LayoutError(f"{self.path}: unread net text in {name}: {tokens[index]}")
            while index < end:
                if tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < end:
                    self.route_layers.add(tokens[index + 1])
                index += 1
            self.nets[name] = terminals
            position = end + 1

    def _special_nets(self, position):
        tokens = self._tokens
        layer_words = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
        while True:
            word = tokens[position]
            if word == "END":
                return position + 2
            end = self._statement_end(position)
            for index in range(position, end):
                if tokens[index] in layer_words and index + 1 < end:
                    self.special_layers.add(tokens[index + 1])
                elif tokens[index] == "RECT" and index > 0 and tokens[index - 1] == "+":
                    self.special_layers.add(tokens[index + 1])
            position = end + 1

    # -------------------------------------------------------------- outlines
    def _outline(self):
        for component in self.components.values():
            macro = self.library.macro(component.master)
            width = round(macro.width * self.units)
            height = round(macro.height * self.units)
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            component.box = (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        """Bounding box of the rows, which the placer takes as the core."""
        if not self.rows:
            raise LayoutError(f"{self.path} has no rows")
        x0 = y0 = None
        x1 = y1 = None
        for site, x, y, orient, nx, ny, step in self.rows:
            width, height = self.library.sites[site]
            right = x + nx * round(width * self.units)
            top = y + ny * round(height * self.units)
            x0 = x if x0 is None else min(x0, x)
            y0 = y if y0 is None else min(y0, y)
            x1 = right if x1 is None else max(x1, right)
            y1 = top if y1 is None else max(y1, top)
        return (x0, y0, x1, y1)

    def microns(self, value):
        return value / self.units


# ---------------------------------------------------------------- cells
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dlx|dlr|s?dlclkp)")
COPY = re.compile(r"(?:^|[._])copy_([abc])(?:[.\[$]|$)")


def copy_of_name(name):
    match = COPY.search(name)
    return match.group(1) if match else ""


def triple_key(name):
    return COPY.sub(lambda m: m.group(0).replace("copy_" + m.group(1), "copy_*"), name)


def is_tap(master):
    return master.startswith("sky130_fd_sc_hd__tap")


def is_filler(master):
    return re.match(r"^sky130_fd_sc_hd__(fill|decap)", master) is not None
