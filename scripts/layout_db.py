import os
import re


class LayoutError(Exception):
    pass


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]


def read_lef(paths):
    """{master or site: (width, height, class, {pin: direction})}, a site with class SITE"""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"missing LEF {path}")
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name = words[1]
                masters[name] = [0.0, 0.0, "SITE" if words[0] == "SITE" else "", {}]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE" and pin is None:
                masters[name][0] = float(words[1])
                masters[name][1] = float(words[3])
            elif name and words[0] == "CLASS" and pin is None and masters[name][2] != "SITE":
                masters[name][2] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name][3][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return {key: tuple(value) for key, value in masters.items()}


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{path} has no {name} section")
    return match.group(1)


class Layout:
    def __init__(self, path, with_nets=True):
        if not os.path.isfile(path):
            raise LayoutError(f"missing layout {path}")
        self.path = path
        text = open(path).read()
        match = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not match or not units:
            raise LayoutError(f"{path} is not a DEF (no DESIGN or UNITS)")
        self.design = match.group(1)
        self.units = float(units.group(1))

        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site = row.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups()[1:])
            self.rows.append((site, x / self.units, y / self.units, (x + count_x * step_x) / self.units))

        self.components = {}
        unplaced = 0
        for entry in section(text, "COMPONENTS", path).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                if entry.strip():
                    raise LayoutError(f"unparsed component entry: {entry.strip()[:80]}")
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[unescape(name)] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                unplaced += 1
                self.components[unescape(name)] = (master, "UNPLACED", 0.0, 0.0, "N")
        self.unplaced = unplaced

        self.ports = {}
        for entry in section(text, "PINS", path).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if match:
                direction = re.search(r"DIRECTION\s+(\w+)", match.group(3))
                self.ports[unescape(match.group(1))] = direction.group(1) if direction else ""

        self.nets = {}
        if with_nets:
            for entry in section(text, "NETS", path).split(";"):
                match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
                if not match:
                    if entry.strip():
                        raise LayoutError(f"unparsed net entry: {entry.strip()[:80]}")
                    continue
                head = match.group(2).split("+", 1)[0]
                self.nets[unescape(match.group(1))] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    def core_area(self, masters):
        """the rows' bounding box, the top row counted at its site's height"""
        if not self.rows:
            raise LayoutError(f"{self.path} has no rows")
        sites = {row[0] for row in self.rows}
        unknown = sites - set(masters)
        if unknown:
            raise LayoutError(f"no LEF for sites {' '.join(sorted(unknown))}")
        left = min(row[1] for row in self.rows)
        right = max(row[3] for row in self.rows)
        bottom = min(row[2] for row in self.rows)
        top = max(row[2] + masters[row[0]][1] for row in self.rows)
        return left, bottom, right, top

    def pin_map(self):
        """{(instance, pin): net}"""
        found = {}
        for net, pins in self.nets.items():
            for pin in pins:
                found[pin] = net
        return found
