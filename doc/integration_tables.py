"""Refill the generated tables of doc/integration.rst from a build's reports.

Each table stands between '.. begin generated NAME' and '.. end generated NAME'.
"""

import argparse
import json
import re
import sys
from collections import OrderedDict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CORNER_NAMES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
MODES = ["func", "aging", "shift"]
SHARES = {"shank_sorter": 1.2, "clearwing_sorter": 0.8}


class MissingFigure(Exception):
    pass


def read_tsv(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            prefix = "   * -" if index == 0 else "     -"
            lines.append(f"{prefix} {cell}" if str(cell) else prefix)
    return lines


def signed(value):
    return f"{value:+.3f}"


# SOURCES

def build_record(handoff):
    record = {}
    for line in (handoff / "reports" / "BUILD").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 4:
            record[fields[1]] = {"run": fields[2], "commit": fields[3]}
    if set(record) != {"shank_sorter", "clearwing_sorter"}:
        raise MissingFigure("reports/BUILD names no run for one of the levels")
    return record


def figure(report, name):
    if name not in report["figures"]:
        raise MissingFigure(f"{report['name']}: figure {name} not in report.json")
    return report["figures"][name]


def check_lines(path, pattern):
    text = Path(path).read_text()
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise MissingFigure(f"{path}: no line matches {pattern}")
    return found


def latency(checks, design):
    """{mode: (insertion, skew, earliest, latest, {group: (earliest, latest, skew)})} at the slow corner."""
    path = checks / "timing" / design / "clock_latency.rpt"
    sections = re.split(r"^design ", Path(path).read_text(), flags=re.MULTILINE)[1:]
    found = {}
    for section in sections:
        head = re.match(r"(\S+), mode (\S+), corner (\S+)", section)
        skew = re.search(r"^skew ([\d.]+) ns \(earliest ([\d.]+), latest ([\d.]+)\)", section, re.MULTILINE)
        insertion = re.search(r"^insertion ([\d.]+) ns", section, re.MULTILINE)
        if not (head and skew and insertion):
            raise MissingFigure(f"{path}: a section without insertion or skew")
        groups = {name: tuple(float(value) for value in values)
                  for name, values in ((match[0], match[1:]) for match in
                                       re.findall(r"^(\S+)\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", section, re.MULTILINE))}
        found[head.group(2)] = (float(insertion.group(1)), float(skew.group(1)), float(skew.group(2)),
                                float(skew.group(3)), groups)
    for mode in ("func", "aging"):
        if mode not in found:
            raise MissingFigure(f"{path}: no {mode} section")
    return found


def slews(checks, design):
    path = checks / "timing" / design / "clock_slew.rpt"
    found = {}
    for mode, corner, value in check_lines(path, rf"^(?:PASS|FAIL) clock slew {design} (\S+) (\S+): max clock slew ([\d.]+) ns"):
        found[(mode, corner)] = float(value)
    return found


def flat(checks, design):
    """{(mode, corner): (setup WNS, hold WNS, hold floor)} from each session's table of the flat
    timing report, which stands whether the session passed or missed its floors."""
    path = checks / "timing" / design / "flat_timing.rpt"
    sections = re.split(r"^design ", Path(path).read_text(), flags=re.MULTILINE)[1:]
    found = {}
    for section in sections:
        head = re.match(rf"{design}, mode (\S+), corner (\S+)", section)
        setup = re.search(r"^setup +(-?[\d.]+) +-?[\d.]+ +\d+ +(-?[\d.]+)$", section, re.MULTILINE)
        hold = re.search(r"^hold +(-?[\d.]+) +-?[\d.]+ +\d+ +(-?[\d.]+)$", section, re.MULTILINE)
        if head and setup and hold:
            found[(head.group(1), head.group(2))] = (float(setup.group(1)), float(hold.group(1)), float(hold.group(2)))
    if not found:
        raise MissingFigure(f"{path}: no session table of setup and hold")
    return found


def ir_drops(report):
    items = report["checks"].get("ir", {}).get("items", [])
    found = {}
    for item in items:
        match = re.match(r"drop/(\S+)", item["name"])
        values = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
        if match and values:
            found[match.group(1)] = (float(values.group(1)), float(values.group(3)), item["status"])
    if set(found) != {"VDD", "VSS"}:
        raise MissingFigure(f"{report['name']}: report.json has no IR drop of both supplies")
    return found


# TABLES

def views_build(record, reports):
    rows = []
    for design, level, variant, commit in (("shank_sorter", "partition", "SHANK_VARIANT", "SHANK_COMMIT"),
                                           ("clearwing_sorter", "top", "TOP_VARIANT", "TOP_COMMIT")):
        rows.append([f"``{design}`` ({level})", f"``{variant}``, ``{commit}``",
                     f"``{record[design]['run']}`` at {record[design]['commit']}", reports[design]["verdict"]])
    return table(["level", "run and commit (build variables)", "present build", "sign-off"], rows)


def pin_groups(pins, edge):
    on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: float(pin["x_um"]))
    groups = []
    for pin in on_edge:
        base = pin["port"].split("[")[0]
        x = float(pin["x_um"])
        if groups and groups[-1]["base"] == base:
            group = groups[-1]
            step = x - group["last"]
            if len(group["pins"]) == 1 or abs(step - group["pitch"]) < 0.01:
                group["pitch"] = step
                group["pins"].append(pin)
                group["last"] = x
                continue
        groups.append({"base": base, "pins": [pin], "last": x, "pitch": 0.0})
    rows = []
    for group in groups:
        first, last = group["pins"][0], group["pins"][-1]
        if len(group["pins"]) == 1:
            names = f"``{first['port']}``"
            place = f"{float(first['x_um']):.2f}"
            pitch = ""
        else:
            names = f"``{first['port']}`` to ``{last['port']}``"
            place = f"{float(first['x_um']):.2f} to {float(last['x_um']):.2f}"
            pitch = f"{group['pitch']:.2f}"
        cells = sorted({pin["cell"].split("/")[0] for pin in group["pins"]})
        rows.append([names, first["direction"], first["layer"], f"{float(first['width_um']):.2f}", place, pitch,
                     ", ".join(f"``{cell}``" for cell in cells)])
    return table(["pins, west to east", "direction", "layer", "width (um)", "x (um)", "pitch (um)", "port cell"], rows)


def supply(rows):
    nets = OrderedDict()
    for row in rows:
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        entry = nets.setdefault((row["net"], row["layer"]), {"straps": [], "stubs": 0, "widths": set()})
        if x1 - x0 > 100:
            entry["straps"].append((y0, x0, x1))
            entry["widths"].add(round(y1 - y0, 2))
        else:
            entry["stubs"] += 1
    lines = []
    for (net, layer), entry in sorted(nets.items(), key=lambda item: (item[0][0] != "VDD", item[0][1] != "TopMetal2")):
        straps = sorted(entry["straps"])
        full = [strap for strap in straps if strap[1] <= 0.01]
        if straps:
            steps = sorted({round(b[0] - a[0], 2) for a, b in zip(full, full[1:])})
            width = ", ".join(f"{value:.2f}" for value in sorted(entry["widths"]))
            lines.append([f"``{net}``", layer, f"{len(straps)} horizontal straps, {len(full)} of them edge to edge",
                          width, f"{straps[0][0]:.2f} to {straps[-1][0]:.2f}", ", ".join(f"{step:.2f}" for step in steps),
                          entry["stubs"]])
        else:
            lines.append([f"``{net}``", layer, "pin shapes at the outline only", "", "", "", entry["stubs"]])
    return table(["net", "layer", "shapes", "strap width (um)", "lower edges y (um)", "pitch (um)", "short shapes at the outline"],
                 lines)


def event_window(rows, run):
    lines = []
    for row in rows:
        lines.append([f"``{row['mode']}``", CORNER_NAMES[row["corner"]], row["registers"],
                      f"{float(row['earliest_ns']):.3f}", f"{float(row['latest_ns']):.3f}", f"{float(row['mean_ns']):.3f}",
                      f"{float(row['mean_ns']) - 0.6:.2f} to {float(row['mean_ns']) + 0.6:.2f}"])
    return table(["mode", "corner", "event port registers", "earliest (ns)", "latest (ns)", "mean (ns)",
                  "packetizer (ns)"], lines) + \
        ["", f"Run ``{run}``, from the hand-off's reports."]


def port_slack(rows, run):
    interfaces = OrderedDict()
    for row in rows:
        interfaces.setdefault((row["interface"], row["direction"]), {})[(row["mode"], row["corner"])] = row
    header = ["mode", "corner"] + [f"{interface} {direction}, setup / hold (ns)" for interface, direction in interfaces]
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            cells = []
            for key, values in interfaces.items():
                if (mode, corner) not in values:
                    raise MissingFigure(f"port_slack.tsv: no {key[0]} {key[1]} row in {mode} at {corner}")
                row = values[(mode, corner)]
                cells.append(f"{signed(float(row['setup_ns']))} / {signed(float(row['hold_ns']))}")
            lines.append([f"``{mode}``", CORNER_NAMES[corner]] + cells)
    return table(header, lines) + ["", f"Run ``{run}``, the present SDC, from the hand-off's reports."]


def scan(record):
    lines = []
    for design, config in (("shank_sorter", "flow/shank_sorter/config.mk"),
                           ("clearwing_sorter", "flow/clearwing_sorter/config.mk")):
        text = (ROOT / config).read_text()
        setting = re.search(r"^export CW_SCAN_CHAINS = (.*)$", text, re.MULTILINE)
        if not setting:
            raise MissingFigure(f"{config}: no CW_SCAN_CHAINS")
        clocks = dict(item.split(":") for item in setting.group(1).split())
        level = "partition" if design == "shank_sorter" else "top"
        chains = ROOT / "build" / "flow" / design / "results" / "ihp-sg13g2" / design / record[design]["run"] / "scan_chains.txt"
        counts = {}
        for line in chains.read_text().splitlines():
            counts[line.split()[0]] = counts.get(line.split()[0], 0) + 1
        for chain in sorted(clocks, key=int):
            if chain not in counts:
                raise MissingFigure(f"{chains}: chain {chain} is empty")
            if design == "shank_sorter":
                ports = ", ".join(f"{4 * shank + int(chain)}" for shank in range(4))
                lines.append([ports, f"``{clocks[chain]}``", f"chain {chain} of each partition", counts[chain],
                              f"``{record[design]['run']}``"])
            else:
                lines.append([chain, f"``{clocks[chain]}``", level, counts[chain], f"``{record[design]['run']}``"])
    return table(["``scan_in`` / ``scan_out`` bits", "clock", "registers of", "length (registers)", "run"], lines)


def antenna(pins, cell_lef):
    text = Path(cell_lef).read_text()
    areas = {}
    for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.MULTILINE | re.DOTALL):
            gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", pin_body)
            diff = re.search(r"ANTENNADIFFAREA ([\d.]+)", pin_body)
            areas[(macro, pin)] = (gate.group(1) if gate else "", diff.group(1) if diff else "")
    groups = OrderedDict()
    for pin in sorted(pins, key=lambda pin: (pin["direction"], pin["cell"])):
        key = (pin["direction"], pin["cell"])
        entry = groups.setdefault(key, {"count": 0, "distance": 0.0, "diodes": 0})
        entry["count"] += 1
        entry["distance"] = max(entry["distance"], float(pin["distance_um"]))
        entry["diodes"] += int(pin["diodes"])
    rows = []
    for (direction, cell), entry in groups.items():
        if "," in cell:
            raise MissingFigure(f"a port reaches several cells: {cell}")
        macro, terminal = cell.split("/")
        gate, diff = areas.get((macro, terminal), ("", ""))
        area = f"gate {gate}" if direction == "input" else f"diffusion {diff}"
        rows.append([direction, f"``{cell}``", entry["count"], area, f"{entry['distance']:.0f}", entry["diodes"]])
    return table(["ports", "cell pin", "count", "antenna area on Metal1 (um2)", "farthest from its pin (um)", "diodes"], rows)


def margins_setup(reports, flats, record):
    shank, top = reports["shank_sorter"], reports["clearwing_sorter"]
    run_shank, run_top = record["shank_sorter"]["run"], record["clearwing_sorter"]["run"]
    rows = []
    for label, func, aging, run in (
            ("partition, sign-off", figure(shank, "setup_slack_func_slow_1p08V_125C_ns"),
             figure(shank, "setup_slack_aging_slow_1p08V_125C_ns"), run_shank),
            ("top, sign-off, partitions by their views (estimate)", figure(top, "setup_slack_func_slow_1p08V_125C_ns"),
             figure(top, "setup_slack_aging_slow_1p08V_125C_ns"), run_top),
            ("top, flat across the hierarchy (own check)", flats["clearwing_sorter"][("func", "slow_1p08V_125C")][0],
             flats["clearwing_sorter"][("aging", "slow_1p08V_125C")][0], f"{run_top} on {run_shank}")):
        rows.append([label, signed(func), signed(aging), f"{func - aging:.3f}", f"``{run}``"])
    return table(["level", "``func`` (ns)", "``aging`` (ns)", "taken by aging (ns)", "run"], rows)


def margins_hold(reports, flats, record):
    rows = []
    for design, label in (("shank_sorter", "partition, sign-off"),
                          ("clearwing_sorter", "top, sign-off, partitions by their views (estimate)")):
        for mode in MODES:
            values = [signed(figure(reports[design], f"hold_slack_{mode}_{corner}_ns")) for corner in CORNERS]
            rows.append([label, f"``{mode}``"] + values + [f"``{record[design]['run']}``"])
    run = f"{record['clearwing_sorter']['run']} on {record['shank_sorter']['run']}"
    for mode in MODES:
        values = []
        for corner in CORNERS:
            if (mode, corner) not in flats["clearwing_sorter"]:
                values.append("not run")
                continue
            _, hold, floor = flats["clearwing_sorter"][(mode, corner)]
            values.append(signed(hold) + (f", below the {floor:.3f} floor" if hold < floor else ""))
        rows.append(["top, flat (own check)", f"``{mode}``"] + values + [f"``{run}``"])
    return table(["level", "mode", "slow (ns)", "typical (ns)", "fast (ns)", "run"], rows)


def margin(limit, value, name):
    left = limit - value
    return f"{left:.3f} to the {name}" if left >= 0 else f"over the {name} by {-left:.3f}"


def margins_clock(latencies, record):
    run_shank, run_top = record["shank_sorter"]["run"], record["clearwing_sorter"]["run"]
    rows = []
    top = latencies["clearwing_sorter"]
    for mode in ("func", "aging"):
        insertion, skew, earliest, latest, groups = top[mode]
        rows.append([f"``{mode}``", "every sink, flat from the block's pin", f"{earliest:.3f}", f"{latest:.3f}",
                     margin(5.1, latest, "5.1 cap"), f"{skew:.3f}", margin(0.6, skew, "0.6 limit"),
                     f"``{run_top}`` on ``{run_shank}``"])
    for mode in ("func", "aging"):
        insertion, skew, earliest, latest, groups = latencies["shank_sorter"][mode]
        rows.append([f"``{mode}``", "a partition's sinks, from the partition's pin", f"{earliest:.3f}", f"{latest:.3f}",
                     margin(2.3, latest, "2.3 budget"), f"{skew:.3f}", margin(0.35, skew, "0.35 share"),
                     f"``{run_shank}``"])
    return table(["mode", "sinks", "earliest (ns)", "latest (ns)", "insertion margin (ns)", "skew (ns)",
                  "skew margin (ns)", "run"], rows)


def margins_slew(slew_figures, record):
    rows = []
    for design, label, run in (
            ("shank_sorter", "partition", record["shank_sorter"]["run"]),
            ("clearwing_sorter", "top, flat", f"{record['clearwing_sorter']['run']} on {record['shank_sorter']['run']}")):
        values = []
        for corner in CORNERS:
            found = [value for (mode, name), value in slew_figures[design].items() if name == corner]
            if not found:
                raise MissingFigure(f"{design}: no clock slew at {corner}")
            values.append(f"{max(found):.3f} ({0.5 - max(found):.3f})")
        rows.append([label] + values + [f"``{run}``"])
    return table(["level", "slow (ns, margin)", "typical (ns, margin)", "fast (ns, margin)", "run"], rows)


def margins_ir(reports, record):
    rows = []
    for design, label in (("shank_sorter", "partition"), ("clearwing_sorter", "top (estimate)")):
        drops = ir_drops(reports[design])
        for net in ("VDD", "VSS"):
            percent, millivolts, status = drops[net]
            share = SHARES[design]
            rows.append([label, f"``{net}``", f"{percent:.3f}", f"{millivolts:.2f}", f"{share}",
                         f"{share - percent:.3f}", f"``{record[design]['run']}``"])
    return table(["level", "net", "drop (%)", "drop (mV)", "share (%)", "margin (%)", "run"], rows)


# DOCUMENT

def fill(document, tables):
    text = document.read_text()
    for name, lines in tables.items():
        pattern = re.compile(rf"(^\.\. begin generated {re.escape(name)}\n).*?(^\.\. end generated {re.escape(name)}\n)",
                             re.MULTILINE | re.DOTALL)
        if not pattern.search(text):
            raise MissingFigure(f"{document}: no place for the table {name}")
        text = pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(lines) + "\n\n" + match.group(2), text)
    document.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff")
    parser.add_argument("--shank-checks", type=Path, default=ROOT / "build" / "checks")
    parser.add_argument("--top-checks", type=Path, default=ROOT / "build" / "checks")
    parser.add_argument("--cell-lef", type=Path,
                        default=ROOT / "build" / "platform" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef")
    parser.add_argument("--document", type=Path, default=ROOT / "doc" / "integration.rst")
    arguments = parser.parse_args()

    try:
        record = build_record(arguments.handoff)
        reports = {design: json.loads((arguments.signoff / design / "report.json").read_text())
                   for design in ("shank_sorter", "clearwing_sorter")}
        checks = {"shank_sorter": arguments.shank_checks, "clearwing_sorter": arguments.top_checks}
        pins = read_tsv(arguments.handoff / "reports" / "pins.tsv")
        latencies = {design: latency(checks[design], design) for design in checks}
        flats = {"clearwing_sorter": flat(checks["clearwing_sorter"], "clearwing_sorter")}
        slew_figures = {design: slews(checks[design], design) for design in checks}
        run_top = f"{record['clearwing_sorter']['run']}"
        tables = OrderedDict([
            ("build", views_build(record, reports)),
            ("pins-north", pin_groups(pins, "north")),
            ("pins-south", pin_groups(pins, "south")),
            ("supply", supply(read_tsv(arguments.handoff / "reports" / "supply.tsv"))),
            ("event-window", event_window(read_tsv(arguments.handoff / "reports" / "event_clock_window.tsv"), run_top)),
            ("port-slack", port_slack(read_tsv(arguments.handoff / "reports" / "port_slack.tsv"), run_top)),
            ("scan", scan(record)),
            ("antenna", antenna(pins, arguments.cell_lef)),
            ("margins-setup", margins_setup(reports, flats, record)),
            ("margins-hold", margins_hold(reports, flats, record)),
            ("margins-clock", margins_clock(latencies, record)),
            ("margins-slew", margins_slew(slew_figures, record)),
            ("margins-ir", margins_ir(reports, record)),
        ])
        fill(arguments.document, tables)
    except (MissingFigure, OSError, KeyError, ValueError) as fault:
        print(f"integration_tables: FAIL {fault}")
        return 1
    print(f"integration_tables: {len(tables)} tables written to {arguments.document.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
