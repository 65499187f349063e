#!/usr/bin/env python3
"""Check, collect and list the hand-off of one level of Falun-MXU."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import vt_count  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
VIEW_CORNERS = ("slow", "typical", "fast")
MODEL_CORNERS = ("slow", "fast")
SUMMARIES = ("reports/timing.txt", "reports/ir.txt", "reports/vt.txt")
MANIFESTS = ("manifest.json", "manifest.txt")

# Sign-off prints slacks to 0.1 ps in its reports and drops to 1 uV in its figures.
SLACK_TOLERANCE_NS = 0.00006
DROP_TOLERANCE_MV = 0.002
PERCENT_TOLERANCE = 0.001


class Failed(Exception):
    pass


def stamp(path):
    return datetime.datetime.fromtimestamp(os.stat(path).st_mtime).strftime("%Y-%m-%d %H:%M:%S")


CHECKSUMS = {}


def sha256(path):
    key = os.path.realpath(path)
    if key not in CHECKSUMS:
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                digest.update(block)
        CHECKSUMS[key] = digest.hexdigest()
    return CHECKSUMS[key]


# ITEMS
# Each file of the hand-off: where it lies in the level's folder, the file it is copied from (None
# for what the hand-off writes itself), and whether it comes from the flow or from sign-off.
def items(args):
    level = args.level
    results = args.results
    signoff = os.path.join(args.signoff, level)
    table = [(f"gds/{level}.gds", os.path.join(results, "6_final.gds"), "flow")]
    if args.views:
        table.append((f"lef/{level}.lef", os.path.join(args.views, f"{level}.lef"), "flow"))
        for corner in VIEW_CORNERS:
            table.append((f"lib/{level}_{corner}.lib", os.path.join(args.views, f"{level}_{corner}.lib"), "flow"))
    else:
        table.append((f"lef/{level}.lef", None, "flow"))
        for corner in MODEL_CORNERS:
            table.append((f"lib/{level}_{corner}.lib", None, "flow"))
    table.append((f"netlist/{level}.v", None, "flow"))
    table.append((f"netlist/{level}.lvs.v", None, "flow"))
    for corner in CORNERS:
        table.append((f"spef/{level}_{corner}.spef", os.path.join(signoff, "parasitics", f"{corner}.spef"), "signoff"))
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(signoff, "timing", mode, corner)
            table.append((f"sdc/{level}_{mode}_{corner}.sdc", os.path.join(folder, "effective.sdc"), "signoff"))
            for check in ("setup", "hold"):
                table.append((f"reports/timing/{mode}_{corner}_{check}.rpt", os.path.join(folder, f"{check}.rpt"), "signoff"))
    table.append(("reports/signoff.json", os.path.join(signoff, "report.json"), "signoff"))
    for summary in SUMMARIES:
        table.append((summary, None, "signoff" if summary != "reports/vt.txt" else "flow"))
    return table


# SOURCES
def check_file(path, database, problems, role):
    if not os.path.exists(path):
        problems.append(f"{role} {path} is missing")
    elif os.path.getsize(path) == 0:
        problems.append(f"{role} {path} is empty")
    elif os.stat(path).st_mtime < os.stat(database).st_mtime:
        problems.append(f"{role} {path} ({stamp(path)}) is older than its database {database} ({stamp(database)})")


def repo_path(path):
    return os.path.normpath(os.path.relpath(path))


def read_report(args):
    path = os.path.join(args.signoff, args.level, "report.json")
    if not os.path.isfile(path):
        raise Failed(f"no sign-off output for {args.level}: {path} is missing")
    try:
        with open(path) as data:
            report = json.load(data)
    except (OSError, ValueError) as error:
        raise Failed(f"sign-off report {path} can't be read: {error}")
    for key in ("version", "verdict", "top", "inputs", "figures", "checks"):
        if key not in report:
            raise Failed(f"sign-off report {path} has no '{key}'")
    if report["top"] != args.level:
        raise Failed(f"sign-off report {path} is of {report['top']}, not of {args.level}")
    return path, report


def sources(args):
    database = os.path.join(args.results, "6_final.odb")
    if not os.path.isfile(database) or os.path.getsize(database) == 0:
        raise Failed(f"no final database {database}")
    problems = []
    parts = args.part.split(",")

    if "flow" in parts:
        for destination, source, origin in items(args):
            if source and origin == "flow":
                check_file(source, database, problems, "flow output")
        if not args.views:
            check_file(os.path.join(args.results, "6_final.spef"), database, problems, "flow output")
        for path in args.macro_file:
            check_file(path, args.macro_database, problems, "hardened block's file")

    if "signoff" in parts:
        try:
            report_path, report = read_report(args)
        except Failed as error:
            problems.append(str(error))
        else:
            for destination, source, origin in items(args):
                if source and origin == "signoff":
                    check_file(source, database, problems, "sign-off output")
            try:
                for rail in rails(report):
                    for suffix in ("voltage.csv", "log"):
                        check_file(os.path.join(args.signoff, args.level, "ir", f"{rail}.{suffix}"), database,
                                   problems, "sign-off output")
            except Failed as error:
                problems.append(str(error))
            read_inputs = report["inputs"]
            # The top's sign-off also reads the tile's GDS, so the level's own is the one whose
            # checksum matches.
            for suffix, path in (("6_final.odb", database), ("6_final.gds", os.path.join(args.results, "6_final.gds"))):
                recorded = [key for key in read_inputs if key.endswith("/" + suffix)]
                if not recorded:
                    problems.append(f"sign-off report {report_path} names no file {suffix}")
                elif os.path.isfile(path) and sha256(path) not in [read_inputs[key] for key in recorded]:
                    problems.append(f"sign-off read another {suffix} ({', '.join(recorded)}) than {path}")
            # The views that the top's sign-off read must be the ones handed off.
            for source in args.macro_file + [source for _, source, _ in items(args) if source]:
                key = repo_path(source)
                if key in read_inputs and os.path.isfile(source) and read_inputs[key] != sha256(source):
                    problems.append(f"sign-off read another {key} than the one handed off")

    if problems:
        raise Failed("\n".join(problems))
    print(f"handoff: {args.level}: sources of {args.part} present and newer than {database}")


# COLLECT
def copy(args, origin):
    for destination, source, item_origin in items(args):
        if source and item_origin == origin:
            target = os.path.join(args.out, destination)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)


def rails(report):
    names = [item["name"].split("/", 1)[1] for item in report["checks"].get("ir", {}).get("items", [])
             if item.get("name", "").startswith("drop/")]
    if not names:
        raise Failed("the sign-off report has no drop/RAIL items under ir")
    return names


def read_paths(path):
    """(startpoint, endpoint, slack in ns) of each path of an OpenSTA report."""
    paths = []
    start = end = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            else:
                match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    if start is None or end is None:
                        raise Failed(f"{path}: a slack without its start and end point")
                    paths.append((start, end, float(match.group(1))))
                    start = end = None
    if not paths:
        raise Failed(f"{path}: no path in the report")
    return paths


def timing_summary(args, report):
    figures = report["figures"]
    lines = [f"Worst paths of sign-off {report['version']} ({report['verdict']}), from reports/timing/",
             "", f"{'mode':6} {'corner':6} {'check':6} {'slack ps':>9} {'paths':>5}  worst path"]
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                path = os.path.join(args.out, "reports", "timing", f"{mode}_{corner}_{check}.rpt")
                paths = read_paths(path)
                # A report lists each path group in turn, so the worst path may come later.
                start, end, slack = min(paths, key=lambda path: path[2])
                figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                if figure is None:
                    raise Failed(f"the sign-off report has no {check}_slack_{mode}_{corner}_ns")
                if abs(figure - slack) > SLACK_TOLERANCE_NS:
                    raise Failed(f"{path} reads {slack} ns, the sign-off report {figure} ns")
                lines.append(f"{mode:6} {corner:6} {check:6} {1000 * figure:9.1f} {len(paths):5d}  {start} -> {end}")
    return "\n".join(lines) + "\n"


def read_config(path, seen=()):
    """A sign-off configuration with its included files, their tables merged."""
    with open(path, "rb") as data:
        config = tomllib.load(data)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        if name in seen:
            continue
        merge(config, read_config(name, seen + (name,)))
    return config


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into.setdefault(key, value)


def macro_counts(netlist, level):
    modules = vt_count.read_modules([netlist])
    return vt_count.flatten(modules, level, {})


def ir_summary(args, report):
    signoff = os.path.join(args.signoff, args.level)
    config_path = os.path.join("signoff", f"{args.level}.toml")
    config = read_config(config_path)
    power = config.get("power", {})
    modes = [mode["name"] for mode in config.get("mode", [])]
    mode = power.get("mode", modes[0] if modes else "the first")
    corner = power.get("corner", "TT")

    drops = []
    for rail in rails(report):
        supply = None
        with open(os.path.join(signoff, "ir", f"{rail}.log")) as log:
            for line in log:
                match = re.match(r"Supply voltage\s*:\s*([-0-9.eE+]+) V", line)
                if match:
                    supply = float(match.group(1))
        if supply is None:
            raise Failed(f"{signoff}/ir/{rail}.log gives no supply voltage")
        worst = None
        rows = 0
        with open(os.path.join(signoff, "ir", f"{rail}.voltage.csv")) as table:
            header = table.readline().strip().split(",")
            if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
                raise Failed(f"{signoff}/ir/{rail}.voltage.csv: unexpected header {header}")
            for line in table:
                fields = line.strip().split(",")
                if len(fields) != len(header):
                    raise Failed(f"{signoff}/ir/{rail}.voltage.csv: unreadable line {line.strip()}")
                drop = abs(supply - float(fields[-1]))
                rows += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, fields)
        if worst is None:
            raise Failed(f"{signoff}/ir/{rail}.voltage.csv holds no node")
        drops.append((rail, supply, worst, rows))

    volts = max(supply for _, supply, _, _ in drops)
    if volts <= 0:
        raise Failed(f"no rail above 0 V in {signoff}/ir")
    items_by_rail = {item["name"].split("/", 1)[1]: item["text"] for item in report["checks"]["ir"]["items"]
                     if item["name"].startswith("drop/")}
    lines = [f"Static IR drop of sign-off {report['version']} ({report['verdict']}), from {signoff}/ir",
             f"Power of the {mode} mode's workload at the {corner} corner, supply {1000 * volts:.0f} mV", "",
             f"{'rail':5} {'drop mV':>8} {'% supply':>9} {'pins':>8}  worst pin"]
    for rail, supply, (drop, fields), rows in drops:
        percent = 100.0 * drop / volts
        match = re.match(r"\s*([0-9.]+) %", items_by_rail.get(rail, ""))
        if not match or abs(float(match.group(1)) - percent) > PERCENT_TOLERANCE:
            raise Failed(f"{rail}: {percent:.5f} % from the voltages, the sign-off report reads "
                         f"'{items_by_rail.get(rail)}'")
        lines.append(f"{rail:5} {1000 * drop:8.3f} {percent:9.3f} {rows:8d}  {fields[0]} {fields[1]} on {fields[2]} "
                     f"at ({fields[3]}, {fields[4]})")
    worst_mv = max(1000 * drop for _, _, (drop, _), _ in drops)
    figure = report["figures"].get("ir_drop_mv")
    if figure is None or abs(figure - worst_mv) > DROP_TOLERANCE_MV:
        raise Failed(f"worst drop {worst_mv:.3f} mV from the voltages, the sign-off report reads {figure} mV")
    limit = config.get("limits", {}).get("ir_drop_pct")
    if limit is not None:
        lines.append(f"Limit {limit} % of the supply")

    # Loads that sign-off adds to each macro: macro_mw from the configuration, and a hardened
    # block's own run's power.
    counts = macro_counts(os.path.join(args.out, "netlist", f"{args.level}.v"), args.level)
    lines += ["", f"Loads that sign-off adds to each macro ({config_path} and its included limits)", "",
              f"{'macro':20} {'count':>5} {'mW each':>8} {'mW':>8}  from"]
    added = 0.0
    for name, milliwatts in sorted(power.get("macro_mw", {}).items()):
        lines.append(f"{name:20} {counts.get(name, 0):5d} {milliwatts:8.2f} {counts.get(name, 0) * milliwatts:8.2f}  macro_mw")
        added += counts.get(name, 0) * milliwatts
    for macro in config.get("macro", []):
        if "report" in macro and macro["name"] not in power.get("macro_mw", {}):
            with open(macro["report"]) as data:
                own = json.load(data)["figures"].get("power_mw")
            if own is None:
                raise Failed(f"{macro['report']} has no power_mw")
            count = counts.get(macro["name"], 0)
            lines.append(f"{macro['name']:20} {count:5d} {own:8.2f} {count * own:8.2f}  its own run ({macro['report']})")
            added += count * own
    figures = report["figures"]
    lines += ["", f"Sign-off's power: {figures.get('power_mw', float('nan')):.2f} mW in all, "
              f"{figures.get('macro_power_mw', float('nan')):.2f} mW in macros ({added:.2f} mW of it from the loads above)"]
    return "\n".join(lines) + "\n"


def collect(args):
    parts = args.part.split(",")
    if "flow" in parts:
        copy(args, "flow")
    if "signoff" in parts:
        report_path, report = read_report(args)
        copy(args, "signoff")
        os.makedirs(os.path.join(args.out, "reports"), exist_ok=True)
        with open(os.path.join(args.out, "reports", "timing.txt"), "w") as out:
            out.write(timing_summary(args, report))
        with open(os.path.join(args.out, "reports", "ir.txt"), "w") as out:
            out.write(ir_summary(args, report))
    print(f"handoff: {args.level}: {args.part} items collected in {args.out}")


# MANIFEST
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def manifest(args):
    database = os.path.join(args.results, "6_final.odb")
    report_path, report = read_report(args)
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    flow_run = f"flow database {database} of {stamp(database)}"
    signoff_run = (f"sign-off {report['version']} of {report['top']}, {report['verdict']}, "
                   f"{report_path} of {stamp(report_path)}")
    made_here = f"make handoff at commit {commit[:7]}{' (dirty)' if changed else ''}"

    problems = []
    files = []
    expected = set()
    for destination, source, origin in items(args):
        path = os.path.join(args.out, destination)
        expected.add(destination)
        found = len(problems)
        check_file(path, database, problems, "hand-off file")
        if len(problems) > found:
            continue
        run = flow_run if origin == "flow" else signoff_run
        if source is None:
            run = f"{made_here}, from the {run}"
        files.append({"path": destination, "size": os.path.getsize(path), "sha256": sha256(path),
                      "source": source or "", "run": run})
    for root, _, names in os.walk(args.out):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.out)
            if relative not in expected and relative not in MANIFESTS:
                problems.append(f"hand-off file {relative} is not one of the level's items")
    if problems:
        raise Failed("\n".join(problems))

    record = {"level": args.level, "written": datetime.datetime.now().isoformat(timespec="seconds"),
              "commit": commit, "dirty": bool(changed), "changed": [line[3:] for line in changed],
              "flow": {"database": database, "date": stamp(database), "sha256": sha256(database)},
              "signoff": {"report": report_path, "date": stamp(report_path), "version": report["version"],
                          "verdict": report["verdict"]},
              "notes": args.note, "files": files}
    with open(os.path.join(args.out, "manifest.json"), "w") as out:
        json.dump(record, out, indent=1)
        out.write("\n")
    width = max(len(entry["path"]) for entry in files)
    lines = [f"Hand-off of {args.level}",
             f"Commit {commit}{', with changes to ' + ', '.join(record['changed']) if changed else ''}",
             f"Flow run: {flow_run}",
             f"Sign-off run: {signoff_run}",
             ""] + args.note + ["", f"{'file':{width}} {'bytes':>11}  sha256"]
    lines += [f"{entry['path']:{width}} {entry['size']:11d}  {entry['sha256']}" for entry in files]
    with open(os.path.join(args.out, "manifest.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff: {args.level}: {len(files)} files listed in {args.out}/manifest.json, sign-off {report['verdict']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("sources", "collect", "manifest"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="the flow's results folder with 6_final.odb")
    parser.add_argument("--signoff", required=True, help="sign-off's output folders, one a level")
    parser.add_argument("--views", help="the level's abstract and Liberty views, if the flow wrote them")
    parser.add_argument("--macro-file", action="append", default=[],
                        help="a hardened block's view or netlist that the hand-off reads")
    parser.add_argument("--macro-database", help="the database that the hardened block's files come from")
    parser.add_argument("--part", default="flow,signoff", help="flow, signoff or both")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.macro_file and not args.macro_database:
        parser.error("--macro-file needs --macro-database")
    try:
        {"sources": sources, "collect": collect, "manifest": manifest}[args.step](args)
    except (Failed, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        for line in str(error).splitlines():
            print(f"handoff: {args.level}: {line}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
