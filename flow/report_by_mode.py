#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]
PROCESSES = ["slow", "typ", "fast"]
SRAMS = ["512x64", "512x32", "512x16"]
RAILS = ["VDD", "VSS"]
WORKLOADS = {"func": "functional", "shift": "shift", "capture": "capture", "mbist": "mbist"}

# Roles of the sign-off slack rows, by the side of the check.
ROLES = {"setup": "max", "output setup": "max", "recovery": "max",
         "hold": "min", "output hold": "min", "removal": "min"}
CHECKS = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}

# Lines of the sign-off fact file that this report does not use.
OTHER_FACTS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "loaded", "macro_pin",
               "origin", "pad", "port", "register", "sdc", "sink", "width", "worst"}


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def number(text, where):
    if not re.fullmatch(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", text):
        fail(f"{where}: '{text}' is not a number")
    return float(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF REPORT
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    for check in ("slack", "ir", "power"):
        if check not in report["checks"] or not report["checks"][check].get("items"):
            fail(f"{path} has no items of the {check} check")
    return report


def item_text(report, check, name):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item["text"]
    fail(f"report.json: the {check} check has no item {name}")


def corner_names(folder):
    names = {}
    for mode in MODES:
        mode_folder = folder / "timing" / mode
        if not mode_folder.is_dir():
            fail(f"{mode_folder} is missing")
        found = sorted(entry.name for entry in mode_folder.iterdir() if entry.is_dir())
        for process in PROCESSES:
            matches = [name for name in found if name.split("_")[0] == process]
            if len(matches) != 1:
                fail(f"{mode_folder} holds {len(matches)} {process} corners ({' '.join(found)})")
            if names.setdefault(process, matches[0]) != matches[0]:
                fail(f"{mode_folder}: the {process} corner is {matches[0]}, elsewhere {names[process]}")
    return [names[process] for process in PROCESSES]


# SRAM VIEWS
# A view is judged by its library name and contents: it must be the corner's
# own characterization and carry timing and power tables.
def sram_views(script, process):
    match = re.search(r"^set ::so::libs \[list (.*)\]\s*$", read_text(script), re.M)
    if not match:
        fail(f"{script} names no Liberty files")
    paths = [Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]
    return judge_views(paths, process, script)


def judge_views(paths, process, where):
    views = {}
    for path in paths:
        text = read_text(path)
        library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
        if not library:
            fail(f"{path}: no library name")
        name = library.group(1)
        for size in SRAMS:
            if name.startswith(f"RM_IHPSG13_1P_{size}_"):
                views[size] = (name, bool(re.search(r"\btiming\s*\(", text) and re.search(r"\binternal_power\s*\(", text)))
    estimates = []
    corners = set()
    for size in SRAMS:
        if size not in views:
            estimates.append(f"no {size} SRAM view")
            continue
        name, full = views[size]
        corner = re.search(r"_bm_bist_(\w+)$", name)
        if not corner:
            fail(f"{where}: cannot read the corner of {name}")
        corners.add(corner.group(1))
        if not full:
            estimates.append(f"the {size} view {name} is abstract")
        elif not corner.group(1).startswith(process + "_"):
            estimates.append(f"the {size} view is {name}")
    return estimates, corners


# SLACK ROWS
def read_slacks(path):
    rows = {role: [] for role in ROLES}
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} does not close with its end line")
    for line_number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[2] not in ROLES or ROLES[fields[2]] != fields[1]:
                fail(f"{path}:{line_number}: cannot read '{line[:120]}'")
            rows[fields[2]].append((number(fields[4], f"{path}:{line_number}"), fields[6], fields[5]))
        elif kind not in OTHER_FACTS:
            fail(f"{path}:{line_number}: unknown line '{line[:120]}'")
    return rows


def summarize(rows, roles):
    every = [row for role in roles for row in rows[role]]
    if not every:
        fail(f"no {' or '.join(roles)} endpoints")
    worst = min(every)
    missing = [row[0] for row in every if row[0] < 0]
    return {"slack": worst[0], "start": worst[1], "end": worst[2], "tns": sum(missing),
            "failing": len(missing), "endpoints": len(every)}


# Each role's worst slack, misses and total against the sign-off run's own
# items, so that the fact file and the report agree.
def cross_check(report, rows, check, mode, corner):
    for role in CHECKS[check]:
        name = f"{role.replace(' ', '_')}/{mode}/{corner}"
        text = item_text(report, "slack", name)
        match = re.match(r"(-?[\d.]+) ns \(at least [-\d.]+\), (.+) to (\S+)(?:; (\d+) of (\d+) endpoints miss, by ([\d.]+) ns in all)?$", text)
        if not match:
            fail(f"report.json: cannot read slack item {name}: '{text}'")
        part = summarize(rows, (role,))
        if abs(part["slack"] - float(match.group(1))) > 5e-4 * max(1.0, abs(part["slack"])):
            fail(f"{name}: worst slack {part['slack']} in the fact file, {match.group(1)} in report.json")
        failing = int(match.group(4)) if match.group(4) else 0
        tns = -float(match.group(6)) if match.group(6) else 0.0
        if part["failing"] != failing or abs(part["tns"] - tns) > 5e-3 + 1e-3 * abs(tns):
            fail(f"{name}: {part['failing']} misses by {part['tns']:.4f} ns in the fact file, report.json gives {failing} by {tns}")
    figure = f"{check}_slack_{mode}_{corner}_ns"
    if not isinstance(report["figures"].get(figure), (int, float)):
        fail(f"report.json has no figure {figure}")
    whole = summarize(rows, CHECKS[check])
    if abs(whole["slack"] - report["figures"][figure]) > 1e-5:
        fail(f"{figure}: {report['figures'][figure]} in report.json, {whole['slack']} in the fact file")
    return whole


# OWN IR AND CURRENT DENSITY
IR_LINE = re.compile(r"^(PASS|FAIL) (\w+)_ir: (VDD|VSS) worst drop ([\d.]+) mV, ([\d.]+)% of ([\d.]+) V, limit ([\d.]+)%$")
EM_LINE = re.compile(r"^(PASS|FAIL) em: (\w+) (VDD|VSS) (\w+) ([\d.]+)% of [\d.eE+-]+ mA/(?:um|cut) \([\d.]+ mA at ([\d.]+) times, .*\)$")


def read_own_ir(folder, mode, database_hash):
    path = folder / mode / "ir.rpt"
    lines = read_text(path).splitlines()
    if len(lines) != 5:
        fail(f"{path} holds {len(lines)} lines, not 5")
    if lines[0] != f"mode {mode}, vireo_{mode}.sdc":
        fail(f"{path}:1: cannot read '{lines[0]}'")
    power = re.match(r"^power ([\d.]+) mW, ([\d.]+) mW of it in \d+ pads and left out of the grid; activity: (.+); wires: (.+)$", lines[1])
    if not power:
        fail(f"{path}:2: cannot read '{lines[1]}'")
    if power.group(3).startswith("default"):
        fail(f"{path}: the {mode} figures rest on default activity")
    if not power.group(4).startswith("extracted"):
        fail(f"{path}: the {mode} figures rest on {power.group(4)}")
    views = re.match(r"^SRAM views (.+)$", lines[2])
    if not views:
        fail(f"{path}:3: cannot read '{lines[2]}'")
    estimates, _ = judge_views([Path(view) for view in views.group(1).split()], "typ", path)
    drops = {}
    for line in lines[3:]:
        match = IR_LINE.match(line)
        if not match or match.group(2) != mode:
            fail(f"{path}: cannot read '{line}'")
        drops[match.group(3)] = {"verdict": match.group(1), "mv": float(match.group(4)),
                                 "pct": float(match.group(5)), "limit": float(match.group(7))}
    if set(drops) != set(RAILS):
        fail(f"{path} gives rails {' '.join(sorted(drops))}")
    source = read_text(folder / mode / "activity.txt").splitlines()[0]
    if sha256(source) != database_hash:
        fail(f"{path}: the database {source} is not the one the sign-off run read")
    return {"drops": drops, "core_mw": float(power.group(1)) - float(power.group(2)),
            "activity": power.group(3), "estimates": estimates}


def read_em(folder, database_hash):
    path = folder / "em.rpt"
    lines = read_text(path).splitlines()
    header = re.match(r"^workloads (.+), database (\S+)$", lines[0]) if lines else None
    if not header:
        fail(f"{path}:1: cannot read its header")
    if sha256(header.group(2)) != database_hash:
        fail(f"{path}: the database {header.group(2)} is not the one the sign-off run read")
    if not re.match(r"^Current density (within|above) ", lines[-1]):
        fail(f"{path}: no closing verdict")
    worst = {}
    for line_number, line in enumerate(lines[1:-1], 2):
        match = EM_LINE.match(line)
        if not match:
            fail(f"{path}:{line_number}: cannot read '{line}'")
        key = (match.group(2), match.group(3))
        figure = (float(match.group(5)), match.group(4), match.group(1), float(match.group(6)))
        if key not in worst or figure[0] > worst[key][0]:
            worst[key] = figure
    for workload in WORKLOADS.values():
        for rail in RAILS:
            if (workload, rail) not in worst:
                fail(f"{path} has no {workload} currents on {rail}; run make em with EM_WORKLOADS listing every workload")
    return worst


def signoff_ir(report, folder):
    drops = {}
    for rail in RAILS:
        text = item_text(report, "ir", f"drop/{rail}")
        match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at ", text)
        if not match:
            fail(f"report.json: cannot read drop/{rail}: '{text}'")
        log = read_text(folder / "ir" / f"{rail}.log")
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", log, re.M)
        if not worst:
            fail(f"{folder}/ir/{rail}.log has no worst-case drop")
        if abs(number(worst.group(1), f"{rail}.log") * 1e3 - float(match.group(3))) > 0.01:
            fail(f"drop/{rail}: {match.group(3)} mV in report.json, {worst.group(1)} V in {rail}.log")
        status = [item["status"] for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{rail}"][0]
        if status not in ("pass", "fail"):
            fail(f"report.json: drop/{rail} has status {status}")
        drops[rail] = {"verdict": status.upper(), "mv": float(match.group(3)),
                       "pct": float(match.group(1)), "limit": float(match.group(2))}
    return drops


# RST
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def marked(value, estimate):
    return f"{value} (estimate)" if estimate else value


def write(args, corners, timing, ir, em, notes, verdict):
    run = args.run
    own = args.own_run
    text = [f'.. This file is generated by make report-by-mode (flow/report_by_mode.py --run "{run}") and is not edited by hand.',
            "",
            "Report by mode",
            "==============",
            "",
            "The Vireo-GSC is timed in four modes (``func``, ``shift``, ``capture`` and ``mbist``) at the slow, "
            "typical and fast corners, and its supply grid is checked under the workload of each mode. Timing and "
            f"the functional IR drop are taken from the sign-off folder of {run}, whose verdict is {verdict}. The IR "
            "drop of the other three modes and the current density of all four come from the project's own targets "
            f"on the same routed database, named {own} in the tables.",
            "",
            "Timing",
            "------",
            "",
            "Slack is the worst over all endpoints of the check, output pins included, and core slack leaves the "
            "output pins out. TNS is the sum of the negative slacks, and failing counts the endpoints below zero.",
            ""]
    for mode in MODES:
        text += [f"``{mode}``", "~" * (len(mode) + 4), ""]
        rows = []
        for check in ("setup", "hold"):
            for corner in corners:
                figures = timing[(mode, corner, check)]
                estimate = figures["estimate"]
                rows.append([check, corner, marked(f"{figures['slack']:.3f}", estimate), marked(f"{figures['tns']:.3f}", estimate),
                             marked(f"{figures['failing']} of {figures['endpoints']}", estimate),
                             marked(f"{figures['core']:.3f}", estimate),
                             f"``{figures['start']}``", f"``{figures['end']}``", run])
        text += table(["check", "corner", "slack (ns)", "TNS (ns)", "failing", "core slack (ns)",
                       "start point", "end point", "run"], rows)
    text += ["IR drop",
             "-------",
             "",
             "Static IR drop is solved at the typical corner with the pads' own current left out, and each rail is fed "
             "at the bond pads of the core supply pads. The drop on VSS is given as a share of the VDD supply.",
             ""]
    rows = []
    for mode in MODES:
        for rail in RAILS:
            figures = ir[mode]["drops"][rail]
            estimate = bool(ir[mode]["estimates"])
            rows.append([f"``{mode}``", rail, marked(f"{figures['mv']:.2f}", estimate), marked(f"{figures['pct']:.3f}", estimate),
                         f"{figures['limit']:.2f}", figures["verdict"].lower(), ir[mode]["source"]])
    text += table(["mode", "rail", "drop (mV)", "drop (%)", "limit (%)", "result", "run"], rows)
    text += ["The workloads are the following:", ""]
    text += [f"* ``{mode}``: {ir[mode]['workload']}" for mode in MODES]
    text += ["",
             "Current density",
             "---------------",
             "",
             "Current density is that of the worst grid segment or via of each rail at 1.25 times the workload's "
             "current, as a share of the technology LEF's DC limit. The allowance is 70%.",
             ""]
    rows = []
    for mode in MODES:
        for rail in RAILS:
            share, layer, verdict, scale = em[(WORKLOADS[mode], rail)]
            estimate = bool(ir[mode]["estimates"])
            rows.append([f"``{mode}``", rail, layer, marked(f"{share:.1f}", estimate), f"{scale:.2f}",
                         verdict.lower(), f"{own}, make em"])
    text += table(["mode", "rail", "worst layer", "share of DC limit (%)", "times", "result", "run"], rows)
    text += ["SRAM views", "----------", ""]
    text += notes
    text.append("")
    output = Path(args.out)
    partial = output.with_name(output.name + ".part")
    partial.write_text("\n".join(text))
    os.replace(partial, output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--power", required=True, help="folder of the own IR and current density outputs")
    parser.add_argument("--run", required=True, help="the run that made the sign-off folder, as 'run 11'")
    parser.add_argument("--own-run", help="what made the own outputs, by default the run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.own_run = args.own_run or args.run
    folder = Path(args.signoff)
    power = Path(args.power)

    report = read_report(folder)
    database = [name for name in report["inputs"] if name.endswith("6_final.odb")]
    if len(database) != 1:
        fail(f"report.json names {len(database)} final databases among its inputs")
    database_hash = report["inputs"][database[0]]
    corners = corner_names(folder)

    timing = {}
    view_notes = []
    other_views = {}
    for mode in MODES:
        for corner in corners:
            path = folder / "timing" / mode / corner
            estimates, sram_corners = sram_views(path / "sta.tcl", corner.split("_")[0])
            if estimates:
                view_notes.append(f"* ``{mode}`` at {corner} is an estimate: {', '.join(estimates)}.")
            elif sram_corners != {corner}:
                other_views.setdefault((corner, " and ".join(sorted(sram_corners))), []).append(f"``{mode}``")
            rows = read_slacks(path / "sta.tsv")
            for check in ("setup", "hold"):
                figures = cross_check(report, rows, check, mode, corner)
                figures["core"] = summarize(rows, (check,))["slack"]
                figures["estimate"] = bool(estimates)
                timing[(mode, corner, check)] = figures

    for (corner, views), modes in other_views.items():
        which = "every mode" if len(modes) == len(MODES) else " and ".join(modes)
        view_notes.append(f"* At {corner} {which} times the SRAMs with their {views} views.")

    ir = {}
    power_estimates, _ = sram_views(folder / "power" / "power.tcl", "typ")
    core_mw = {}
    for figure in ("power_mw", "pad_power_mw"):
        if not isinstance(report["figures"].get(figure), (int, float)):
            fail(f"report.json has no figure {figure}")
        core_mw[figure] = report["figures"][figure]
    ir["func"] = {"drops": signoff_ir(report, folder), "estimates": power_estimates, "source": f"{args.run} sign-off",
                  "workload": "the testbench's workload run, from the sign-off power and IR checks, "
                              f"{core_mw['power_mw'] - core_mw['pad_power_mw']:.1f} mW in the core."}
    descriptions = {"shift": "random patterns shifting through the eight chains, from ``make scan-shift``",
                    "capture": "a random pattern loaded through the chains, then capture pulses at 120 MHz, from ``make scan-capture``",
                    "mbist": "the first March C- run of the testbench's ``mbist`` test, from ``make mbist-march``"}
    for mode in ("shift", "capture", "mbist"):
        ir[mode] = read_own_ir(power, mode, database_hash)
        ir[mode]["source"] = f"{args.own_run}, make {mode}-ir"
        ir[mode]["workload"] = f"{descriptions[mode]} ({ir[mode]['activity']}), {ir[mode]['core_mw']:.1f} mW in the core."
    for mode in MODES:
        if ir[mode]["estimates"]:
            view_notes.append(f"* The ``{mode}`` IR drop and current density are estimates: {', '.join(ir[mode]['estimates'])}.")
    em = read_em(power, database_hash)

    notes = ["Every timing corner reads the SRAMs' own Liberty view of its process, and IR drop reads their typical "
             "view, unless a line below says otherwise. A figure that rests on an abstract view, or on the view of "
             "another process, is marked as an estimate.", ""]
    if not any("estimate" in note for note in view_notes):
        view_notes.insert(0, "* No figure rests on an abstract view or on a view of another process than its corner's.")
    notes += view_notes
    write(args, corners, timing, ir, em, notes, report["verdict"])
    print(f"report by mode: {args.out} from {folder} and {power}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"report-by-mode FAIL: {error}", file=sys.stderr)
        sys.exit(1)
