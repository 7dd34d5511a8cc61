"""Cell area of a layout by class, as the floorplan check counts it: every placed cell but fill and decap."""
import argparse
import collections
import re
import sys
from pathlib import Path

CLASSES = [
    "registers",
    "clock gates",
    "logic, kernels",
    "logic, learner",
    "logic, sample registers",
    "logic, front end",
    "logic, output",
    "logic, ring node",
    "logic, top level",
    "synthesis buffers and inverters",
    "repair buffers, placement and setup",
    "repair buffers, slew, capacitance and fanout",
    "repair, rebuilt logic",
    "ECO logic",
    "hold buffers",
    "clock tree buffers",
    "scan enable tree",
    "port buffers",
    "tie cells",
    "taps",
    "antenna diodes",
    "spare cells",
]

UNITS = [
    ("u_kernel", "logic, kernels"),
    ("u_learner.", "logic, learner"),
    ("u_sample_regs.", "logic, sample registers"),
    ("u_front.", "logic, front end"),
    ("u_output.", "logic, output"),
    ("u_ring_node.", "logic, ring node"),
]


def read_sizes(lefs):
    sizes = {}
    heights = {}
    for lef in lefs:
        macro = None
        site = None
        for line in Path(lef).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro, site = found.group(1), None
            found = re.match(r"\s*SITE\s+(\S+)\s*$", line)
            if found:
                macro, site = None, found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and site:
                heights[site] = float(found.group(2))
            elif found and macro:
                sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes, heights


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"{path}: no rows")
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M)
    return units, rows, [(name.replace("\\", ""), master) for name, master in cells]


def core_area(units, rows, heights):
    site = rows[0][0]
    if site not in heights:
        sys.exit(f"no size for site {site} in the LEF files")
    site_height = heights[site]
    xs0 = min(int(row[1]) for row in rows)
    ys0 = min(int(row[2]) for row in rows)
    xs1 = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    ys1 = max(int(row[2]) for row in rows) + site_height * units
    return (xs1 - xs0) / units * (ys1 - ys0) / units


def classify(name, master):
    lower = master.lower()
    base = re.sub(r"__eco$", "_", name.split(".")[-1])
    if "fill" in lower or "decap" in lower:
        return None
    if name.startswith("spare_"):
        return "spare cells"
    if "tap" in lower:
        return "taps"
    if "tie" in lower:
        return "tie cells"
    if "antenna" in lower:
        return "antenna diodes"
    if "icg" in lower or "lgcp" in lower:
        return "clock gates"
    if re.search(r"df|dff|sdf", lower):
        return "registers"
    if re.match(r"clkbuf|clkload|clkinv", base):
        return "clock tree buffers"
    if base.startswith("scan_enable"):
        return "scan enable tree"
    if re.match(r"(input|output)\d+$", base) or re.match(r"scan_(in|out)_\d+_buffer$", base):
        return "port buffers"
    if re.match(r"hold\d+$", base):
        return "hold buffers"
    if re.match(r"(rebuffer|split|clone|gate_clone)\d+$", base):
        return "repair buffers, placement and setup"
    if re.match(r"(fanout|wire|max_cap|max_length|load_slew|slew)\d+$", base):
        return "repair buffers, slew, capacitance and fanout"
    if re.match(r"remap\d+$", base):
        return "repair, rebuilt logic"
    if re.match(r"eco\d+$", base):
        return "ECO logic"
    if re.match(r"_\d+_$", base):
        if re.search(r"(^|_)(buf|inv|hb)", lower):
            return "synthesis buffers and inverters"
        for prefix, unit in UNITS:
            if prefix in name:
                return unit
        return "logic, top level"
    sys.exit(f"unclassified cell {name} ({master})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="a LEF file, once for each")
    parser.add_argument("layouts", nargs="+", help="LABEL=DEF")
    args = parser.parse_args()
    sizes, heights = read_sizes(args.lef)

    columns = []
    for layout in args.layouts:
        label, path = layout.split("=", 1)
        units, rows, cells = read_def(path)
        area = collections.Counter()
        count = collections.Counter()
        for name, master in cells:
            kind = classify(name, master)
            if kind is None:
                continue
            if master not in sizes:
                sys.exit(f"{path}: no size for {master}")
            area[kind] += sizes[master]
            count[kind] += 1
        columns.append((label, area, count, core_area(units, rows, heights)))

    header = f"{'class':46s}" + "".join(f"{label:>22s}" for label, _, _, _ in columns)
    print(header)
    for kind in CLASSES:
        line = f"{kind:46s}"
        for _, area, count, _ in columns:
            line += f"{count[kind]:>9d} {area[kind]:>12.1f}"
        print(line)
    totals = f"{'total':46s}"
    share = f"{'utilization of the core, %':46s}"
    for _, area, count, core in columns:
        totals += f"{sum(count.values()):>9d} {sum(area.values()):>12.1f}"
        share += f"{100.0 * sum(area.values()) / core:>22.2f}"
    print(totals)
    print(share)


if __name__ == "__main__":
    main()
