"""Run as: openroad -no_splash -exit -python scripts/slvt_share.py SLICE TOP
where SLICE and TOP are each a database (.odb) or a netlist (.v). Netlists
alone need only Python 3, with cell areas from the kit's LEF.
"""

import glob
import os
import re
import sys

LIMIT_PCT = 32.0
SLICE_MASTER = "ptw_slice"
THRESHOLDS = ("R", "L", "SL")
STD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
# physical-only cells by LEF class, and by name where only a netlist is read
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Level:
    def __init__(self, name):
        self.name = name
        self.counts = {vt: 0 for vt in THRESHOLDS}
        self.areas = {vt: 0.0 for vt in THRESHOLDS}
        self.physical = {vt: 0 for vt in THRESHOLDS}
        self.blocks = {}
        self.slices = 0

    def add(self, master, area, physical):
        match = STD_CELL.match(master)
        if not match:
            self.blocks[master] = self.blocks.get(master, 0) + 1
            if master == SLICE_MASTER:
                self.slices += 1
            return
        vt = match.group(1)
        if physical:
            self.physical[vt] += 1
        else:
            self.counts[vt] += 1
            self.areas[vt] += area

    def scaled(self, factor):
        copy = Level(self.name)
        copy.counts = {vt: factor * count for vt, count in self.counts.items()}
        copy.areas = {vt: factor * area for vt, area in self.areas.items()}
        copy.physical = {vt: factor * count for vt, count in self.physical.items()}
        return copy

    def plus(self, other, name):
        total = Level(name)
        for vt in THRESHOLDS:
            total.counts[vt] = self.counts[vt] + other.counts[vt]
            total.areas[vt] = self.areas[vt] + other.areas[vt]
            total.physical[vt] = self.physical[vt] + other.physical[vt]
        return total


def read_database(path, level):
    try:
        import odb
    except ImportError:
        raise ValueError("reading %s needs openroad -python" % path)

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise ValueError("%s holds no design" % path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        level.add(master.getName(), area, master.getType() in PHYSICAL_TYPES)


def lef_areas():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    areas = {}
    for path in glob.glob(os.path.join(kit, "asap7sc7p5t_*.lef")):
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not areas:
        raise ValueError("no cell LEF under %s" % kit)
    return areas


def read_netlist(path, level, module):
    areas = lef_areas()
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        masters = []
        # the first statement is the port list
        for statement in match.group(2).split(";")[1:]:
            words = statement.split()
            if len(words) < 2 or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            if not re.match(r"(\\\S+|[A-Za-z_][\w$]*)$", words[0]) or "(" not in statement:
                raise ValueError("cannot read the statement '%s'" % " ".join(words)[:80])
            masters.append(words[0])
        modules[match.group(1)] = masters
    if module not in modules:
        raise ValueError("%s has no module %s" % (path, module))

    # submodules of a hierarchical netlist are counted where they are used
    def count(name, depth):
        if depth > 50:
            raise ValueError("module %s instantiates itself" % name)
        for master in modules[name]:
            if master in modules and master != SLICE_MASTER:
                count(master, depth + 1)
                continue
            if STD_CELL.match(master) and master not in areas:
                raise ValueError("%s is not in the kit's LEF" % master)
            level.add(master, areas.get(master, 0.0), bool(PHYSICAL_NAMES.match(master)))

    count(module, 0)


def read_level(path, name, module):
    level = Level(name)
    if not os.path.isfile(path):
        raise ValueError("no file %s" % path)
    if path.endswith(".odb"):
        read_database(path, level)
    elif path.endswith(".v"):
        read_netlist(path, level, module)
    else:
        raise ValueError("%s is neither a database (.odb) nor a netlist (.v)" % path)
    if sum(level.counts.values()) == 0:
        raise ValueError("%s holds no standard cells" % path)
    return level


# Tap and fill cells carry no logic and would dilute the share, so the
# judged figure leaves them out and the second line counts them.
def report(level):
    cells = sum(level.counts.values())
    area = sum(level.areas.values())
    share = 100.0 * level.counts["SL"] / cells
    area_share = 100.0 * level.areas["SL"] / area
    with_physical = cells + sum(level.physical.values())
    share_physical = 100.0 * (level.counts["SL"] + level.physical["SL"]) / with_physical
    print("slvt share: %-10s %7d cells  R %6d  L %6d  SL %6d  SLVT %5.1f%% of cells, %5.1f%% of %.0f um2"
          % (level.name, cells, level.counts["R"], level.counts["L"], level.counts["SL"], share,
             area_share, area))
    print("slvt share: %-10s %5.1f%% with %d tap and fill cells counted"
          % (level.name, share_physical, with_physical - cells))
    return share


def main():
    if len(sys.argv) != 3:
        print("usage: slvt_share.py SLICE.odb|SLICE.v TOP.odb|TOP.v")
        return 2
    try:
        slice_level = read_level(sys.argv[1], "slice", "ptw_slice")
        top_level = read_level(sys.argv[2], "top", "ptw_top")
    except (OSError, ValueError) as error:
        print("slvt share: cannot check: %s" % error)
        print("slvt share: FAIL")
        return 1

    print("slvt share: the top holds %d slices; blocks seen %s" % (top_level.slices, top_level.blocks))
    if top_level.slices == 0:
        print("slvt share: FAIL the top holds no %s instance" % SLICE_MASTER)
        print("slvt share: FAIL")
        return 1
    chip = top_level.plus(slice_level.scaled(top_level.slices), "chip")
    failures = []
    for level in (slice_level, top_level, chip):
        share = report(level)
        if share > LIMIT_PCT:
            failures.append("%s SLVT is %.1f%% of cells, limit %.0f%%" % (level.name, share, LIMIT_PCT))
    for failure in failures:
        print("slvt share: FAIL %s" % failure)
    print("slvt share: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
