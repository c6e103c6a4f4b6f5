"""Cell area of shank_sorter by unit and class, and flip-flops by register group.

Usage: area_by_unit.py [--build DIR] [--hier-netlist V] [--flat-netlist V [--floorplan-db ODB]]
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = "shank_sorter"
PLATFORM = "ihp-sg13g2"
STDCELL_LIB = "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB_SUFFIX = "_slow_1p08V_125C.lib"


class Failure(Exception):
    pass


# LIBERTY

def read_liberty(path):
    cells = {}
    name = None
    depth = 0
    with open(path) as stream:
        for line in stream:
            text = re.sub(r'"[^"]*"', '""', line)
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
            if match and depth == 1:
                name = match.group(1)
                cells[name] = {"area": None, "flop": False, "scan": False, "latch": False, "gate": False}
            elif name is not None and depth >= 2:
                cell = cells[name]
                area = re.match(r"\s*area\s*:\s*([\d.eE+-]+)\s*;", text)
                if area and depth == 2:
                    cell["area"] = float(area.group(1))
                if re.match(r"\s*ff\s*\(", text):
                    cell["flop"] = True
                if re.match(r"\s*latch\s*\(", text):
                    cell["latch"] = True
                if re.match(r"\s*test_cell\s*\(", text):
                    cell["scan"] = True
                if re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                    cell["gate"] = True
            depth += text.count("{") - text.count("}")
            if depth <= 1:
                name = None
    if not cells:
        raise Failure(f"{path}: no cell found")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise Failure(f"{path}: cell {name} has no area")
    return cells


# CELL CLASSES
# ABC leaves no trace of the adders and multipliers, so every class is a
# kind of cell. Sequential cells are told apart by their Liberty groups.

SEQUENTIAL_CLASSES = ["scan flip-flops", "flip-flops without scan", "latches", "clock gates"]
COMBINATIONAL_CLASSES = ["xor and xnor", "multiplexers", "and, or, AOI and OAI",
                         "inverters", "buffers", "tie cells", "other"]
CLASSES = SEQUENTIAL_CLASSES + COMBINATIONAL_CLASSES
COMBINATIONAL_PATTERNS = [
    ("xor and xnor", r"x(n)?or\d"),
    ("multiplexers", r"mux\d"),
    ("inverters", r"(inv|einvn)_"),
    ("buffers", r"(buf|ebufn|dlygate\w*)_"),
    ("tie cells", r"tie(hi|lo)$"),
    ("and, or, AOI and OAI", r"((n?and|n?or)\d+b?|a\d+oi?|o\d+ai?)_"),
    ("other", r"sighold$"),
]


def combinational_class(master):
    base = re.sub(r"^sg13g2_", "", master)
    for name, pattern in COMBINATIONAL_PATTERNS:
        if re.match(pattern, base):
            return name
    raise Failure(f"no class for cell {master}")


def sequential_class(cell):
    if cell["gate"]:
        return "clock gates"
    if cell["scan"]:
        return "scan flip-flops"
    if cell["flop"]:
        return "flip-flops without scan"
    if cell["latch"]:
        return "latches"
    return None


# SCAN RULE
# Taken from the flow's own swap, so that the figures follow it

def read_scan_rule(path):
    text = path.read_text()
    twins = re.search(r"set scan_twin \{([^}]*)\}", text)
    first_stage = re.search(r"set first_stage \{(.*)\}\s*$", text, re.MULTILINE)
    if not twins or not first_stage:
        raise Failure(f"{path}: scan_twin or first_stage not found")
    words = twins.group(1).split()
    if not words or len(words) % 2:
        raise Failure(f"{path}: scan_twin is not a list of pairs")
    return dict(zip(words[0::2], words[1::2])), re.compile(first_stage.group(1))


class Cells:
    def __init__(self, liberty, macros, scan_twin, first_stage):
        self.liberty = liberty
        self.macros = macros
        self.scan_twin = scan_twin
        self.first_stage = first_stage

    def is_macro(self, master):
        return master in self.macros

    def is_flop(self, master):
        cell = self.liberty.get(master)
        return bool(cell and cell["flop"])

    def is_latch(self, master):
        cell = self.liberty.get(master)
        return bool(cell and cell["latch"] and not cell["flop"] and not cell["gate"])

    def mapped_area(self, master):
        if master in self.macros:
            return self.macros[master]
        if master not in self.liberty:
            raise Failure(f"cell {master} is in no Liberty file read")
        return self.liberty[master]["area"]

    def swapped(self, master, name):
        """Master after the scan swap of the floorplan stage."""
        if master in self.scan_twin and not self.first_stage.search(name):
            return self.scan_twin[master]
        return master

    def cell_class(self, master):
        if master in self.macros:
            return "SRAM macros"
        cell = self.liberty.get(master)
        if cell is None:
            raise Failure(f"cell {master} is in no Liberty file read")
        return sequential_class(cell) or combinational_class(master)


# NETLISTS

HEADER = re.compile(r"^  (\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^  (input|output|inout|wire|reg)\b.*;$")
ATTRIBUTE = re.compile(r"^\s*\(\*.*\*\)$")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules of a Yosys netlist: name -> list of [master, instance, pins]."""
    modules = {}
    module = None
    instance = None
    port_list = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if port_list:
                port_list = not line.endswith(");")
                continue
            if instance is not None:
                pin = PIN.match(line)
                if pin:
                    instance[2][pin.group(1)] = unescape(pin.group(2))
                    continue
                if line == "  );":
                    instance = None
                    continue
                raise Failure(f"{path}:{number}: unparsed line in an instance: {line[:80]}")
            if not line.strip() or ATTRIBUTE.match(line) or re.match(r"^/\*.*\*/$", line):
                continue
            start = re.match(r"^module\s+(\\\S+|[\w$]+)\s*\(", line)
            if start:
                module = unescape(start.group(1))
                modules[module] = []
                port_list = not line.endswith(");")
                continue
            if line == "endmodule":
                module = None
                continue
            if module is None:
                raise Failure(f"{path}:{number}: unparsed line outside a module: {line[:80]}")
            if DECLARATION.match(line) or (line.startswith("  assign ") and line.endswith(";")):
                continue
            header = HEADER.match(line)
            if header:
                instance = [unescape(header.group(1)), unescape(header.group(2)), {}]
                modules[module].append(instance)
                continue
            raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
    if not modules:
        raise Failure(f"{path}: no module found")
    return modules


def top_module(modules):
    used = {master for instances in modules.values() for master, _, _ in instances}
    tops = [name for name in modules if name not in used]
    if tops != [DESIGN]:
        raise Failure(f"netlist top is {', '.join(tops) or 'missing'}, not {DESIGN}")
    return DESIGN


def leaf_cells(modules, module, path=()):
    """Every library cell below module: (instance path, cell name, master, pins)."""
    for master, name, pins in modules[module]:
        if master in modules:
            yield from leaf_cells(modules, master, path + (name,))
        else:
            yield path, name, master, pins


def module_title(name):
    """$paramod\\shank_window\\LANES=s32'...1000 as shank_window (LANES=8)."""
    parts = name.split("\\")
    if parts[0] != "$paramod" or len(parts) < 3:
        return name
    values = []
    for parameter in parts[2:]:
        match = re.fullmatch(r"(\w+)=s?(\d+)'([01]+)", parameter)
        if match:
            bits = match.group(3)
            value = int(bits, 2)
            if parameter.split("=")[1].startswith("s") and bits[0] == "1":
                value -= 1 << len(bits)
            values.append(f"{match.group(1)}={value}")
        else:
            values.append(parameter)
    return f"{parts[1]} ({', '.join(values)})"


# FLOW RUNS

def orfs(arguments, variant, target, log, threads, platform_home):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    for folder in ("results", "logs", "reports", "objects"):
        shutil.rmtree(arguments.build / folder / PLATFORM / DESIGN / variant, ignore_errors=True)
    command = ["make", "--no-print-directory", "-C", flow_home,
               f"PLATFORM_HOME={platform_home}", f"NUM_CORES={threads}",
               f"DESIGN_CONFIG={ROOT / 'flow' / DESIGN / 'config.mk'}",
               f"WORK_HOME={arguments.build}", f"FLOW_VARIANT={variant}"] + target
    # A make above this script would hand its command-line variables down
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    seconds = time.monotonic() - started
    if status:
        tail = "".join(open(log).readlines()[-15:])
        raise Failure(f"ORFS run {variant} failed with status {status}, see {log}\n{tail}")
    return seconds


def results_dir(arguments, variant):
    return arguments.build / "results" / PLATFORM / DESIGN / variant


def openroad(script, environment, log):
    command = ["openroad", "-no_init", "-exit", "-threads", "1", str(script)]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    return status, Path(log).read_text()


def yosys_area(netlist):
    """Chip area from the synth_stat.txt that ORFS writes beside a netlist, or None."""
    report = Path(str(netlist.parent).replace("/results/", "/reports/")) / "synth_stat.txt"
    if not report.is_file():
        return None, report
    # A hierarchical statistic gives the top's own cells first and the whole design last
    text = report.read_text()
    match = (re.search(r"Chip area for top module '\\?" + DESIGN + r"': ([\d.]+)", text)
             or re.search(r"Chip area for module '\\?" + DESIGN + r"': ([\d.]+)", text))
    if not match:
        raise Failure(f"{report}: no chip area for {DESIGN}")
    return float(match.group(1)), report


def rtl_state():
    files = sorted((ROOT / "rtl" / "shank").glob("*.v")) + sorted((ROOT / "rtl" / "common").glob("*.v"))
    if not files:
        raise Failure(f"no RTL found under {ROOT / 'rtl'}")
    hasher = hashlib.sha256()
    for path in files:
        hasher.update(path.name.encode())
        hasher.update(path.read_bytes())
    return len(files), hasher.hexdigest()[:12]


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT)] + list(arguments), capture_output=True, text=True)
    return result.stdout.rstrip() if result.returncode == 0 else None


# TABLES

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def table(headers, rows):
    columns = list(zip(*([headers] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    figures = [all(re.fullmatch(r"[\d,.-]+", str(cell)) for cell in column[1:]) for column in columns]

    def line(cells):
        text = []
        for cell, width, figure in zip(cells, widths, figures):
            text.append(str(cell).rjust(width) if figure else str(cell).ljust(width))
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""])


def section(title):
    return f"{title}\n{'-' * len(title)}\n"


# MEASUREMENT

class Tally:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.latches = 0
        self.mapped = 0.0
        self.scan = 0.0
        self.classes = defaultdict(lambda: [0, 0.0])

    def add(self, cells, master, name):
        final = cells.swapped(master, name)
        area = cells.mapped_area(final)
        self.cells += 1
        self.flops += cells.is_flop(master)
        self.latches += cells.is_latch(master)
        self.mapped += cells.mapped_area(master)
        self.scan += area
        entry = self.classes[cells.cell_class(final)]
        entry[0] += 1
        entry[1] += area


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def strip(name):
    return re.sub(r"\[\d+\]", "", name)


def register_group(name, pins):
    if re.fullmatch(r"_\d+_", name):
        name = pins.get("Q", "")
    name = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", name)
    if not name or re.fullmatch(r"_\d+_(\[\d+\])?", name):
        return "(unnamed)"
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "area")
    parser.add_argument("--platform-home", type=Path, default=ROOT / "build" / "platform")
    parser.add_argument("--hier-netlist", type=Path)
    parser.add_argument("--flat-netlist", type=Path)
    parser.add_argument("--floorplan-db", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.floorplan_db and not arguments.flat_netlist:
        raise Failure("--floorplan-db needs the flat netlist it was made from (--flat-netlist)")
    arguments.build = arguments.build.resolve()
    arguments.build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    timings = []

    # RTL STATE
    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--", "rtl") or ""
    rtl_files, rtl_digest = rtl_state()

    # HIERARCHICAL SYNTHESIS
    # Yosys output only: OpenROAD cannot read the hierarchical netlist.
    # Every module is kept, however small, so that each unit has its own cells.
    if arguments.hier_netlist:
        hier_netlist = arguments.hier_netlist.resolve()
        hier_source = "given"
    else:
        hier_netlist = results_dir(arguments, "hier") / "1_2_yosys.v"
        seconds = orfs(arguments, "hier", ["SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=0", str(hier_netlist)],
                       arguments.build / "hier.log", arguments.threads, arguments.platform_home)
        timings.append(("hierarchical synthesis", seconds))
        hier_source = "ORFS synthesis of the checkout, SYNTH_HIERARCHICAL=1, every module kept"

    # FLAT SYNTHESIS AND FLOORPLAN
    if arguments.flat_netlist:
        flat_netlist = arguments.flat_netlist.resolve()
        floorplan_db = arguments.floorplan_db.resolve() if arguments.floorplan_db else None
        flat_source = "given"
    else:
        seconds = orfs(arguments, "flat", ["floorplan"], arguments.build / "flat.log",
                       arguments.threads, arguments.platform_home)
        timings.append(("flat synthesis and floorplan", seconds))
        flat_netlist = results_dir(arguments, "flat") / "1_2_yosys.v"
        floorplan_db = results_dir(arguments, "flat") / "2_floorplan.odb"
        flat_source = "ORFS synthesis and floorplan of the checkout, flow settings"
    for path in [hier_netlist, flat_netlist] + ([floorplan_db] if floorplan_db else []):
        if not path.is_file():
            raise Failure(f"{path} not found")

    if rtl_state()[1] != rtl_digest and (not arguments.hier_netlist or not arguments.flat_netlist):
        raise Failure("rtl/ changed while it was synthesized, so the netlists may be of different states")

    # LIBRARIES AND SCAN RULE
    liberty_path = arguments.platform_home / PLATFORM / "lib" / STDCELL_LIB
    if not liberty_path.is_file():
        raise Failure(f"{liberty_path} not found (make platform)")
    liberty = read_liberty(liberty_path)
    scan_rule_path = ROOT / "flow" / "common" / "scan_replace.tcl"
    scan_twin, first_stage = read_scan_rule(scan_rule_path)
    for master, twin in scan_twin.items():
        if master not in liberty or twin not in liberty:
            raise Failure(f"scan twin {master} -> {twin} is not in {liberty_path}")

    hier = read_netlist(hier_netlist)
    flat = read_netlist(flat_netlist)
    top_module(hier)
    top_module(flat)
    if len(flat) != 1:
        raise Failure(f"{flat_netlist} is not flat: {len(flat)} modules")

    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    sram_dir = Path(os.environ["PDK_ROOT"]) / PLATFORM / "libs.ref" / "sg13g2_sram" / "lib"
    macros = {}
    sram_libs = []
    for instances in list(hier.values()) + list(flat.values()):
        for master, _, _ in instances:
            if master.startswith("RM_IHPSG13_") and master not in macros:
                path = sram_dir / f"{master}{SRAM_LIB_SUFFIX}"
                if not path.is_file():
                    raise Failure(f"{path} not found")
                macros[master] = read_liberty(path)[master]["area"]
                sram_libs.append(path)
    cells = Cells(liberty, macros, scan_twin, first_stage)

    # HIERARCHY BY UNIT
    units = defaultdict(Tally)
    unit_module = {}
    unit_instances = defaultdict(set)
    own = Tally()
    hier_total = Tally()
    macro_total = Tally()
    hier_unit_flops = Counter()
    top_units = sorted({strip(name) for master, name, _ in hier[DESIGN] if master in hier},
                       key=len, reverse=True)
    for path, name, master, _ in leaf_cells(hier, DESIGN):
        full = ".".join(path + (name,))
        if cells.is_macro(master):
            macro_total.add(cells, master, full)
        else:
            hier_total.add(cells, master, full)
        if not path:
            own.add(cells, master, full)
            continue
        if cells.is_flop(master):
            hier_unit_flops[strip(path[0])] += 1
        for depth in range(1, len(path) + 1):
            key = tuple(collapse(part) for part in path[:depth])
            units[key].add(cells, master, full)
            unit_instances[key].add(path[:depth])

    def instance_modules(module, path=()):
        for master, name, _ in hier[module]:
            if master in hier:
                unit_module[path + (collapse(name),)] = master
                instance_modules(master, path + (collapse(name),))

    instance_modules(DESIGN)
    for key in unit_module:
        units.setdefault(key, Tally())
    sram_units = sorted(key for key, module in unit_module.items()
                        if len(key) == 1 and module.startswith("cw_sram_"))

    def ordered(parent=()):
        children = [key for key in units if len(key) == len(parent) + 1 and key[:-1] == parent
                    and key not in sram_units]
        children.sort(key=lambda key: (-units[key].scan, key))
        for key in children:
            yield key
            yield from ordered(key)

    def unit_of(group):
        for name in top_units:
            if group.startswith(name + "."):
                return name
        return f"{DESIGN} (own)"

    # FLAT NETLIST
    flat_total = Tally()
    flat_macros = Tally()
    groups = Counter()
    latch_groups = Counter()
    group_unit = {}
    flat_unit_flops = Counter()
    flat_unit_latches = Counter()
    first_stage_groups = set()
    for _, name, master, pins in leaf_cells(flat, DESIGN):
        if cells.is_macro(master):
            flat_macros.add(cells, master, name)
            continue
        flat_total.add(cells, master, name)
        if not (cells.is_flop(master) or cells.is_latch(master)):
            continue
        group = register_group(name, pins)
        group_unit[group] = unit_of(group)
        if cells.is_latch(master):
            latch_groups[group] += 1
            flat_unit_latches[group_unit[group]] += 1
            continue
        groups[group] += 1
        flat_unit_flops[group_unit[group]] += 1
        if cells.swapped(master, name) == master:
            first_stage_groups.add(group)

    # FLOORPLAN DATABASE
    floorplan = None
    if floorplan_db:
        cell_list = arguments.build / "floorplan_cells.tsv"
        status, log = openroad(ROOT / "flow" / "scripts" / "area_cells.tcl",
                               {"CW_AREA_DB": str(floorplan_db), "CW_AREA_CELLS": str(cell_list)},
                               arguments.build / "floorplan_cells.log")
        if status or not re.search(r"^area_cells: \d+ instances", log, re.MULTILINE):
            raise Failure(f"area_cells.tcl failed on {floorplan_db}, see {arguments.build / 'floorplan_cells.log'}")
        # Only the figures are read, so the target is the check's own default
        status, log = openroad(ROOT / "checks" / "utilization.tcl",
                               {"CW_START_DB": str(floorplan_db), "CW_UTILIZATION_TARGET": "52",
                                "CW_UTILIZATION_TOLERANCE": "1"},
                               arguments.build / "utilization.log")
        line = re.search(r"^utilization: start ([\d.]+)% from (\d+) cells \((\d+) um2\) "
                         r"and (\d+) macros \((\d+) um2\)", log, re.MULTILINE)
        if status not in (0, 1) or not line:
            raise Failure(f"checks/utilization.tcl could not run on {floorplan_db}, see "
                          f"{arguments.build / 'utilization.log'}")
        floorplan = {"line": line.group(0), "cells": int(line.group(2)), "area": int(line.group(3)),
                     "utilization": float(line.group(1)), "classes": defaultdict(lambda: [0, 0.0]),
                     "total": [0, 0.0], "unit_scan": Counter(), "unit_plain": Counter(), "skipped": Counter(),
                     "masters": {}}
        for row in open(cell_list):
            name, master, kind, area, output = row.rstrip("\n").split("\t")
            area = float(area)
            if kind == "BLOCK":
                cell_class = "SRAM macros"
            elif kind in ("CORE_SPACER", "CORE_ANTENNACELL"):
                floorplan["skipped"][kind] += 1
                continue
            elif kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                          "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"):
                cell_class = "tap cells"
            else:
                cell_class = cells.cell_class(master)
            entry = floorplan["classes"][cell_class]
            entry[0] += 1
            entry[1] += area
            floorplan["masters"].setdefault(master, [0, area])[0] += 1
            if cell_class != "SRAM macros":
                floorplan["total"][0] += 1
                floorplan["total"][1] += area
            if cell_class in ("scan flip-flops", "flip-flops without scan"):
                # OpenDB escapes the brackets of a name that came from the netlist
                unit = unit_of(register_group(name.replace("\\", ""), {"Q": output.replace("\\", "")}))
                floorplan["unit_scan" if cell_class == "scan flip-flops" else "unit_plain"][unit] += 1

    # REPORT
    out = []
    out.append("Partition area by unit\n======================\n")
    out.append("Generated by flow/scripts/area_by_unit.py (make area-shank), do not edit.\n")
    state = "clean" if not changed else "modified: " + ", ".join(line[3:] for line in changed.splitlines())
    out.append(section("Inputs"))
    out.append(f"- RTL: commit {commit}, rtl/ {state}, {rtl_files} files, digest {rtl_digest}")
    out.append(f"- hierarchical netlist: {hier_netlist} ({hier_source})")
    out.append(f"- flat netlist: {flat_netlist} ({flat_source})")
    out.append(f"- floorplan database: {floorplan_db if floorplan_db else 'none given, not measured'}")
    out.append(f"- Liberty: {liberty_path}, SRAMs from {', '.join(str(path) for path in sram_libs)}")
    out.append(f"- scan swap: {scan_rule_path.relative_to(ROOT)}, "
               + ", ".join(f"{master} to {twin}" for master, twin in scan_twin.items())
               + f", names matching ``{first_stage.pattern}`` kept")
    out.append("")

    # Totals
    def unbuffered(classes, total):
        return total - classes["buffers"][1] - classes["tie cells"][1]

    out.append(section("Totals"))
    rows = [
        ["hierarchical synthesis", number(hier_total.cells), number(hier_total.flops), number(hier_total.mapped),
         number(hier_total.scan), number(unbuffered(hier_total.classes, hier_total.scan)),
         number(macro_total.mapped)],
        ["flat synthesis", number(flat_total.cells), number(flat_total.flops), number(flat_total.mapped),
         number(flat_total.scan), number(unbuffered(flat_total.classes, flat_total.scan)),
         number(flat_macros.mapped)],
    ]
    if floorplan:
        classes = floorplan["classes"]
        flops = classes["scan flip-flops"][0] + classes["flip-flops without scan"][0]
        floorplan_unbuffered = unbuffered(classes, floorplan["total"][1])
        rows.append(["floorplan database", number(floorplan["total"][0]), number(flops), "-",
                     number(floorplan["total"][1]), number(floorplan_unbuffered),
                     number(classes["SRAM macros"][1])])
    out.append(table(["netlist", "cells", "flip-flops", "as mapped (um2)", "scan applied (um2)",
                      "without buffers and ties (um2)", "SRAMs (um2)"], rows))
    notes = [
        "Area columns are standard cells only. The hierarchical synthesis optimizes no logic across a "
        "module boundary, so its figures are larger than those of the flat synthesis, and it serves only "
        "to share the area out among the units.",
        "The floorplan stage removes every buffer of the synthesis, splits the tie cells to one per load "
        "and swaps the flip-flops for their scan twins.",
    ]
    for title, netlist, total in (("hierarchical", hier_netlist, hier_total.mapped + macro_total.mapped),
                                  ("flat", flat_netlist, flat_total.mapped + flat_macros.mapped)):
        area, report = yosys_area(netlist)
        if area is None:
            notes.append(f"No synth_stat.txt was found beside the {title} netlist ({report}), so its total "
                         "is not compared with the Yosys statistic.")
        elif abs(area - total) > 1:
            notes.append(f"The {title} total as mapped, with the SRAMs, {number(total)} um2, does not agree with the "
                         f"{number(area)} um2 of {report}.")
        else:
            notes.append(f"The {title} total as mapped, with the SRAMs, {number(total)} um2, agrees with {report}.")
    if floorplan:
        notes.append(f"checks/utilization.tcl on the same database: ``{floorplan['line']}``.")
        if floorplan["cells"] != floorplan["total"][0] or abs(floorplan["area"] - floorplan["total"][1]) > 1:
            notes.append(f"This does not agree with the table ({number(floorplan['total'][0])} cells, "
                         f"{number(floorplan['total'][1])} um2).")
        lef_difference = 0.0
        lef_masters = []
        for master, (count, area) in sorted(floorplan["masters"].items()):
            if master in liberty and abs(area - liberty[master]["area"]) > 1e-4:
                lef_difference += count * (area - liberty[master]["area"])
                lef_masters.append(f"{master} {liberty[master]['area']:g} um2 in the Liberty, {area:g} um2 in the LEF")
        difference = floorplan_unbuffered - unbuffered(flat_total.classes, flat_total.scan)
        text = (f"Without buffers and ties the floorplan has {number(difference, 1)} um2 more than the flat "
                "synthesis with scan applied")
        if lef_masters:
            text += (f", of which {number(lef_difference, 1)} um2 come from cells whose LEF area differs "
                     f"from the Liberty's ({'; '.join(lef_masters)})")
        notes.append(text + ".")
    out.append("\n".join(notes) + "\n")

    # By unit
    sram_cells = sum(units[key].scan - units[key].classes["SRAM macros"][1] for key in sram_units)
    logic_total = hier_total.scan - sram_cells
    out.append(section("Area by unit"))
    out.append("From the hierarchical netlist. Each unit's figures include its submodules, and a row "
               "under a dotted name is part of the row above it. Share is of the standard-cell area "
               "with scan applied, SRAM wrappers left out.\n")
    with_latches = hier_total.latches > 0
    rows = []
    for key in ordered():
        tally = units[key]
        count = len(unit_instances[key]) or 1
        rows.append([".".join(key), module_title(unit_module[key]), count, number(tally.cells), number(tally.flops)]
                    + ([number(tally.latches)] if with_latches else [])
                    + [number(tally.mapped), number(tally.scan), percent(tally.scan, logic_total)])
    rows.append([f"{DESIGN} (own cells)", DESIGN, 1, number(own.cells), number(own.flops)]
                + ([number(own.latches)] if with_latches else [])
                + [number(own.mapped), number(own.scan), percent(own.scan, logic_total)])
    out.append(table(["unit", "module", "instances", "cells", "flip-flops"] + (["latches"] if with_latches else [])
                     + ["as mapped (um2)", "scan applied (um2)", "share (%)"], rows))
    rows = []
    for key in sram_units:
        tally = units[key]
        macro_area = tally.classes["SRAM macros"][1]
        rows.append([".".join(key), unit_module[key], number(tally.cells), number(macro_area),
                     number(tally.scan - macro_area)])
    out.append("SRAM wrappers, macro and the wrapper's own standard cells:\n")
    out.append(table(["unit", "module", "cells", "macro (um2)", "standard cells (um2)"], rows))

    # By unit and class
    present = [name for name in CLASSES if hier_total.classes[name][0]]
    short = {"scan flip-flops": "scan flops", "flip-flops without scan": "plain flops", "latches": "latches",
             "clock gates": "clock gates", "xor and xnor": "xor", "multiplexers": "mux",
             "and, or, AOI and OAI": "logic", "inverters": "inv", "buffers": "buf", "tie cells": "tie",
             "other": "other"}
    out.append(section("Area by unit and class"))
    out.append("Top-level units of the hierarchical netlist, scan applied, in um2. The columns are the "
               "classes of the next table that the netlist holds: plain flops are flip-flops without scan, "
               "logic is and, or, AOI and OAI.\n")
    rows = []
    for key in [key for key in ordered() if len(key) == 1]:
        tally = units[key]
        rows.append([key[0]] + [number(tally.classes[name][1]) for name in present] + [number(tally.scan)])
    rows.append([f"{DESIGN} (own cells)"] + [number(own.classes[name][1]) for name in present]
                + [number(own.scan)])
    rows.append(["total"] + [number(hier_total.classes[name][1]) for name in present] + [number(hier_total.scan)])
    out.append(table(["unit"] + [short[name] for name in present] + ["total"], rows))

    # By class
    out.append(section("Area by class"))
    out.append("Classes are kinds of cell, because ABC leaves no adder or multiplier as such. The xor "
               "and xnor class comes nearest to the arithmetic, since sum bits map mostly to those cells, "
               "but the carry logic falls in the and, or, AOI and OAI class with the control, so no class "
               "is the arithmetic alone. Flip-flops, latches and clock gates are told apart by their "
               "Liberty groups (ff, test_cell, latch, clock_gating_integrated_cell). Synthesis columns "
               "have the scan swap applied.\n")
    columns = [("hierarchical", hier_total), ("flat", flat_total)]
    headers = ["class"]
    for title, _ in columns:
        headers += [f"{title} cells", f"{title} (um2)"]
    if floorplan:
        headers += ["floorplan cells", "floorplan (um2)"]
    rows = []
    for name in CLASSES + ["tap cells", "SRAM macros"]:
        row = [name]
        for title, tally in columns:
            if name == "SRAM macros":
                source = macro_total if title == "hierarchical" else flat_macros
                entry = source.classes[name]
            elif name == "tap cells":
                entry = None
            else:
                entry = tally.classes[name]
            row += ["-", "-"] if entry is None else [number(entry[0]), number(entry[1])]
        if floorplan:
            entry = floorplan["classes"][name]
            row += [number(entry[0]), number(entry[1])]
        rows.append(row)
    row = ["standard cells"]
    for _, tally in columns:
        row += [number(tally.cells), number(tally.scan)]
    if floorplan:
        row += [number(floorplan["total"][0]), number(floorplan["total"][1])]
    rows.append(row)
    out.append(table(headers, rows))
    if floorplan:
        taps = floorplan["classes"]["tap cells"][0]
        skipped = ", ".join(f"{count} {kind}" for kind, count in sorted(floorplan["skipped"].items()))
        out.append(f"The floorplan database holds {taps} tap cells (masters of type WELLTAP or ENDCAP). "
                   f"Spacer and antenna cells are left out as in checks/utilization.tcl ({skipped or 'none'}).\n")

    # Flip-flops by unit
    out.append(section("Flip-flops by unit"))
    out.append("Flat netlist against the hierarchical one"
               + (", and the floorplan database after the scan swap.\n" if floorplan else ".\n"))
    flat_latches = bool(latch_groups)
    if flat_latches:
        out.append("Latches are counted apart, in the flat netlist only.\n")
    headers = ["unit", "flat netlist", "hierarchical netlist"]
    if floorplan:
        headers += ["floorplan scan", "floorplan without scan"]
    if flat_latches:
        headers += ["latches"]
    rows = []
    names = sorted(set(flat_unit_flops) | set(hier_unit_flops) | set(flat_unit_latches) | {f"{DESIGN} (own)"},
                   key=lambda unit: (-flat_unit_flops[unit], -flat_unit_latches[unit], unit))
    hier_unit_flops[f"{DESIGN} (own)"] = own.flops
    for unit in names:
        row = [unit, number(flat_unit_flops[unit]), number(hier_unit_flops[unit])]
        if floorplan:
            row += [number(floorplan["unit_scan"][unit]), number(floorplan["unit_plain"][unit])]
        if flat_latches:
            row += [number(flat_unit_latches[unit])]
        rows.append(row)
    row = ["total", number(sum(flat_unit_flops.values())), number(hier_total.flops)]
    if floorplan:
        row += [number(sum(floorplan["unit_scan"].values())), number(sum(floorplan["unit_plain"].values()))]
    if flat_latches:
        row += [number(sum(flat_unit_latches.values()))]
    rows.append(row)
    out.append(table(headers, rows))

    # Flip-flops by register group
    out.append(section("Flip-flops by register group"))
    out.append("Flat netlist. A group is a register's name with its bit and generate indices taken out, "
               "so a group of a generated unit holds every copy. Groups marked kept are synchronizer "
               "first stages, which keep their plain flip-flop.\n")
    order = {unit: index for index, unit in enumerate(names)}
    rows = []
    for group in sorted(set(groups) | set(latch_groups),
                        key=lambda group: (order[group_unit[group]], -groups[group], -latch_groups[group], group)):
        rows.append([group, group_unit[group], number(groups[group])]
                    + ([number(latch_groups[group])] if flat_latches else [])
                    + ["kept" if group in first_stage_groups else ""])
    out.append(table(["register group", "unit", "flip-flops"] + (["latches"] if flat_latches else []) + ["scan"],
                     rows))

    report = "\n".join(out)
    output = arguments.build / "area_by_unit.rst"
    output.write_text(report)
    print(report)
    timings.append(("total", time.monotonic() - started))
    print("area_by_unit: wrote " + str(output) + ", "
          + ", ".join(f"{title} {seconds:.0f} s" for title, seconds in timings))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"area_by_unit: FAIL, {failure}")
        sys.exit(1)
