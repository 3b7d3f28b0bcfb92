# Cells of a DEF with their LEF sizes

import re


class ViewError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []

    def area(self):
        return self.width * self.height

    def is_block(self):
        return self.kind.startswith("BLOCK")

    # Taps, fill and decap carry no logic, so they are kept out of every count
    def is_physical_only(self):
        if self.kind in ("CORE WELLTAP", "CORE SPACER") or self.kind.startswith("ENDCAP"):
            return True
        return self.name.startswith(("TAPCELL", "FILLER", "DECAP"))

    def physical_kind(self):
        if self.name.startswith("DECAP"):
            return "decap"
        if self.kind == "CORE SPACER" or self.name.startswith("FILLER"):
            return "fill"
        if self.kind.startswith("ENDCAP"):
            return "endcaps"
        return "taps"

    def is_standard_cell(self):
        return self.kind.startswith("CORE") and not self.is_physical_only()


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ViewError(f"cannot read LEF {path}: {error}")
        found = 0
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            keyword, name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size:
                raise ViewError(f"{path}: {name} has no SIZE")
            found += 1
            if keyword == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
                continue
            macro = Macro(name)
            macro.kind = kind.group(1) if kind else ""
            macro.width = float(size.group(1))
            macro.height = float(size.group(2))

            # Signal pins by direction
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "INPUT":
                    macro.inputs.append(pin)
                elif direction and direction.group(1) == "OUTPUT":
                    macro.outputs.append(pin)
            macros[name] = macro
        if not found:
            raise ViewError(f"{path} holds no MACRO or SITE")
    return macros, sites


def section(text, name, path):
    head = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not head:
        raise ViewError(f"{path} has no {name} section")
    end = text.find(f"END {name}", head.end())
    if end < 0:
        raise ViewError(f"{path}: {name} section does not end")
    return int(head.group(1)), text[head.end():end]


class Layout:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise ViewError(f"cannot read DEF {path}: {error}")
        self.path = path

        # Units and rows
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ViewError(f"{path} gives no UNITS DISTANCE MICRONS")
        self.dbu = int(units.group(1))
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+.*$", text, re.M):
            fields = match.group(0).split()
            try:
                site = fields[2]
                x, y = int(fields[3]), int(fields[4])
                columns, rows = int(fields[7]), int(fields[9])
                step_x, step_y = int(fields[11]), int(fields[12])
            except (IndexError, ValueError):
                raise ViewError(f"{path}: cannot read row line '{match.group(0).strip()}'")
            if fields[6] != "DO" or fields[8] != "BY" or fields[10] != "STEP" or rows != 1:
                raise ViewError(f"{path}: row line '{match.group(0).strip()}' is not a horizontal row")
            self.rows.append((site, x, y, columns, step_x))
        if not self.rows:
            raise ViewError(f"{path} has no rows")

        # Components: one statement each, from '-' to ';'
        count, body = section(text, "COMPONENTS", path)
        self.components = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            fields = statement.split()
            if fields[0] != "-" or len(fields) < 3:
                raise ViewError(f"{path}: cannot read component '{statement[:80]}'")
            self.components.append((fields[1], fields[2]))
        if len(self.components) != count:
            raise ViewError(f"{path}: COMPONENTS gives {count}, but {len(self.components)} were read")

    def core(self, sites):
        boxes = []
        for site, x, y, columns, step_x in self.rows:
            if site not in sites:
                raise ViewError(f"{self.path}: row site {site} is in no LEF")
            width, height = sites[site]
            boxes.append((x, y, x + columns * step_x, y + round(height * self.dbu)))
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        return (right - left) / self.dbu, (top - bottom) / self.dbu

    def masters(self, macros):
        unknown = sorted({master for _, master in self.components if master not in macros})
        if unknown:
            raise ViewError(f"{self.path}: {len(unknown)} masters are in no LEF, such as {unknown[0]}")
        return [macros[master] for _, master in self.components]
