"""DEF and LEF reading for the project checks."""

import gzip
import re


class CheckError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def statements(text):
    """Split a DEF or LEF section into statements ending at a semicolon."""
    current = []
    for token in text.split():
        if token == ";":
            if current:
                yield current
            current = []
        elif token.endswith(";") and not token.endswith("\\;"):
            current.append(token[:-1])
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = None
        self.width = None
        self.height = None

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical_only(self):
        """Taps, fill and decap cells carry no logic function."""
        kind = self.macro_class or ""
        return (kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or kind.startswith("CORE ENDCAP")
                or re.match(r"(TAPCELL|FILLER|DECAP)", self.name) is not None)


def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            macro = Macro(match.group(1))
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if size is None:
                raise CheckError(f"{path}: macro {macro.name} has no SIZE")
            macro.macro_class = " ".join(kind.group(1).split()) if kind else None
            macro.width = float(size.group(1))
            macro.height = float(size.group(2))
            macros[macro.name] = macro
    if not macros:
        raise CheckError(f"no macros in {' '.join(paths)}")
    return macros


def read_sites(paths):
    sites = {}
    for path in paths:
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read_text(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Def:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+([^;]+);", text, re.M)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        if not (units and die and design):
            raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA")
        self.design = design.group(1)
        self.dbu = int(units.group(1))
        points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
        if len(points) != 4:
            raise CheckError(f"{path}: DIEAREA is not a rectangle")
        self.die = [value / self.dbu for value in points]
        self.rows = self._rows(text)
        self.components = self._components(text)
        self.routed_nets, self.signal_nets = self._nets(text)

    def _section(self, text, name):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
        if match is None:
            raise CheckError(f"{self.path}: no {name} section")
        return int(match.group(1)), match.group(2)

    def _rows(self, text):
        rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, columns, lines, step_x, step_y = match.groups()
            rows.append({"site": site, "x": int(x) / self.dbu, "y": int(y) / self.dbu,
                         "columns": int(columns), "lines": int(lines),
                         "step_x": int(step_x) / self.dbu, "step_y": int(step_y) / self.dbu})
        if len(rows) != len(re.findall(r"^\s*ROW\s", text, re.M)):
            raise CheckError(f"{self.path}: unread ROW statements")
        return rows

    def _components(self, text):
        count, body = self._section(text, "COMPONENTS")
        components = []
        for statement in statements(body):
            if statement[0] != "-" or len(statement) < 3:
                raise CheckError(f"{self.path}: unread component statement {' '.join(statement[:6])}")
            x = y = orient = status = None
            for index, token in enumerate(statement):
                if token in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                    status = token
                    x = int(statement[index + 2]) / self.dbu
                    y = int(statement[index + 3]) / self.dbu
                    orient = statement[index + 5]
                elif token == "UNPLACED":
                    status = token
            components.append(Component(statement[1].replace("\\", ""), statement[2], x, y, orient, status))
        if len(components) != count:
            raise CheckError(f"{self.path}: COMPONENTS says {count}, {len(components)} read")
        return components

    def _nets(self, text):
        count, body = self._section(text, "NETS")
        routed = 0
        signals = 0
        for statement in statements(body):
            if statement[0] != "-":
                raise CheckError(f"{self.path}: unread net statement {' '.join(statement[:6])}")
            use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            signals += 1
            if any(token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for token in statement):
                routed += 1
        return routed, signals

    def row_boxes(self, sites):
        boxes = []
        for row in self.rows:
            if row["site"] not in sites:
                raise CheckError(f"{self.path}: no LEF site {row['site']}")
            width, height = sites[row["site"]]
            boxes.append((row["x"], row["y"], row["x"] + (row["columns"] - 1) * row["step_x"] + width,
                          row["y"] + (row["lines"] - 1) * row["step_y"] + height))
        if not boxes:
            raise CheckError(f"{self.path}: no rows")
        return boxes

    @property
    def routed(self):
        return self.routed_nets > 0

    def cells(self, macros):
        """Placed standard cells with a logic function, with their LEF macros."""
        found = []
        for component in self.components:
            macro = macros.get(component.master)
            if macro is None:
                raise CheckError(f"{self.path}: no LEF macro {component.master} for {component.name}")
            if macro.macro_class and macro.macro_class.startswith("BLOCK"):
                continue
            if not macro.physical_only:
                found.append((component, macro))
        return found


def routed_layout(path):
    """The DEF of a level that must be routed."""
    try:
        layout = Def(path)
    except CheckError as error:
        raise CheckError(f"not run: no routed layout ({error})")
    if not layout.routed:
        raise CheckError(f"not run: no routed layout in {path}")
    return layout
