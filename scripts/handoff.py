#!/usr/bin/env python3
"""Hand-off views: copies from the sign-off run, the power view, the GDS read-back and the manifest."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SUPPLY = 0.63

# Every view: (file in the hand-off folder, what it is, where it comes from in the
# source build, how it is made). Copies are made by 'collect', the rest by their scripts.
VIEWS = []
for corner in CORNERS:
    for suffix, what in (("", "slice timing model"), ("_early", "slice early timing model (read_liberty -min)")):
        VIEWS.append((f"gme_slice/gme_slice_{corner}{suffix}.lib", f"{what}, {corner} corner",
                      f"flow/views/gme_slice/gme_slice_{corner}{suffix}.lib", "copy"))
VIEWS += [
    ("gme_slice/gme_slice.lef", "slice abstract", "flow/views/gme_slice/gme_slice.lef", "copy"),
    ("gme_slice/gme_slice.gds", "slice layout", "flow/results/asap7/gme_slice/base/6_final.gds", "copy"),
    ("gme_slice/gme_slice.v", "slice netlist", "flow/results/asap7/gme_slice/base/6_final.v", "copy"),
    ("gme_top/gme_top.gds", "top layout, slices merged in", "flow/results/asap7/gme_top/base/6_final.gds", "copy"),
    ("gme_top/gme_top.v", "top netlist, slices as blocks", "flow/results/asap7/gme_top/base/6_final.v", "copy"),
]
for corner, name in CORNERS.items():
    VIEWS.append((f"gme_top/gme_top_{corner}.spef", f"top parasitics, {corner} corner",
                  f"signoff/gme_top/parasitics/{name}.spef", "copy"))
for mode in ("func", "capture", "shift"):
    VIEWS.append((f"gme_top/gme_top_{mode}.sdc", f"top sign-off SDC, {mode} mode",
                  f"signoff/gme_top/timing/{mode}/SS/effective.sdc", "flow/scripts/mode_sdc.tcl"))
VIEWS.append(("gme_top/gme_top.lef", "top abstract", "signoff/gme_top/layout/final.odb", "flow/scripts/top_views.tcl"))
for corner, name in CORNERS.items():
    for suffix, what in (("", "top timing model"), ("_early", "top early timing model (read_liberty -min)")):
        VIEWS.append((f"gme_top/gme_top_{corner}{suffix}.lib", f"{what} of the func mode, {corner} corner",
                      f"flow/results/asap7/gme_{{top,slice}}/base/6_final.v, signoff/gme_{{top,slice}}/parasitics/{name}.spef, "
                      f"signoff/gme_top/timing/func/{name}/effective.sdc", "flow/scripts/top_model.tcl"))
VIEWS += [
    ("test/gme_top_scan_map.tsv", "chain and phase map", "flow/results/asap7/gme_{top,slice}/base/6_final.v",
     "scripts/scan_map.py"),
    ("test/gme_top_scan_timing.tsv", "scan port timing against test_clk",
     "signoff/gme_top/parasitics, signoff/gme_top/timing/shift/{SS,FF}/effective.sdc", "scripts/scan_timing.tcl"),
    ("power/gme_top_ir_summary.tsv", "worst static IR drop and power of each workload, level and rail",
     "own/final/ir_report.log", "scripts/handoff.py power"),
    ("power/gme_top_ir_report.log", "the IR report of both workloads", "own/final/ir_report.log", "copy"),
]
MAPS = [(level, workload, rail) for level in ("gme_slice", "gme_top") for workload in ("func", "shift")
        for rail in ("VDD", "VSS")]
for level, workload, rail in MAPS:
    VIEWS.append((f"power/{level}_{workload}_{rail}.png", f"IR drop map of {level}, {workload}, {rail}",
                  f"own/final/ir_report/{level}_{workload}*_{rail}.csv", "flow/scripts/ir_picture.py"))

# What cannot be read back, and why
NOT_READ = {
    "power/gme_top_ir_report.log": "a copy of the IR run's report, whose verdict it carries",
    "power/gme_top_ir_summary.tsv": "figures taken from the IR run's report",
}
for level, workload, rail in MAPS:
    NOT_READ[f"power/{level}_{workload}_{rail}.png"] = "a picture drawn from the IR run's voltage file"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def collect(arguments):
    missing = []
    for view, _, source, how in VIEWS:
        if how != "copy":
            continue
        path = os.path.join(arguments.build, source)
        if not os.path.exists(path):
            missing.append(source)
            continue
        target = os.path.join(arguments.out, view)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
    for source in missing:
        print(f"MISS no {source} in {arguments.build}")
    return 1 if missing else 0


# IR view

def ir_figures(log):
    figures = {}
    with open(log) as file:
        for line in file:
            match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = match.group(2)
    return figures


def power(arguments):
    log = os.path.join(arguments.build, "own/final/ir_report.log")
    folder = os.path.join(arguments.build, "own/final/ir_report")
    if not os.path.exists(log):
        fail(f"no IR report {log}")
    figures = ir_figures(log)
    verdict = "PASS" if open(log).read().rstrip().endswith("PASS ir_report") else "FAIL"
    shares = {"gme_slice": 0.75, "gme_top": 2.25}
    out = os.path.join(arguments.out, "power")
    os.makedirs(out, exist_ok=True)
    lines = ["level\tworkload\trail\tworst_drop_pct_at_1.25x\tshare_pct\tpower_mw\tfrom\tmap"]
    status = 0
    for level, workload, rail in MAPS:
        key = f"{level}_{workload}_{rail}_drop_pct"
        power_key = f"{level}_{workload}_power_mw"
        if key not in figures or power_key not in figures:
            print(f"MISS the IR report has no {key} or {power_key}")
            status = 1
            continue
        # The top's shift figure is its worst quarter, whose voltages are drawn
        source = f"{level}_{workload}"
        if level == "gme_top" and workload == "shift":
            quarters = {quarter: float(figures.get(f"gme_top_shift{quarter}_{rail}_drop_pct", "-1")) for quarter in range(4)}
            worst = max(quarters, key=quarters.get)
            source = f"gme_top_shift{worst}"
        picture = f"{level}_{workload}_{rail}.png"
        csv_path = os.path.join(folder, f"{source}_{rail}.csv")
        if not os.path.exists(csv_path):
            print(f"MISS no voltage file {csv_path}")
            status = 1
            continue
        width, height = lef_size(os.path.join(arguments.out, level, f"{level}.lef"), level)
        pixels = (1600, 520) if level == "gme_top" else (900, 840)
        environment = dict(os.environ, IR_NET=rail, IR_SUPPLY=str(SUPPLY), IR_DIE_UM=f"{width} {height}",
                           IR_VOLTAGE_FILE=csv_path, IR_PNG=os.path.join(out, picture),
                           IR_WIDTH=str(pixels[0]), IR_HEIGHT=str(pixels[1]))
        drawn = subprocess.run(["klayout", "-b", "-r", os.path.join(ROOT, "flow", "scripts", "ir_picture.py")],
                               env=environment, capture_output=True, text=True)
        if drawn.returncode or not os.path.exists(os.path.join(out, picture)):
            print(f"MISS no map {picture}: {drawn.stderr.strip()[-300:]}")
            status = 1
            continue
        lines.append(f"{level}\t{workload}\t{rail}\t{figures[key]}\t{shares[level]}\t{figures[power_key]}"
                     f"\t{source}\t{picture}")
    for workload in ("func", "shift"):
        for rail in ("VDD", "VSS"):
            total = figures.get(f"total_{workload}_{rail}_drop_pct")
            if total is not None:
                lines.append(f"both\t{workload}\t{rail}\t{total}\t3.0\t\t\t")
    with open(os.path.join(out, "gme_top_ir_summary.tsv"), "w") as file:
        file.write(f"# From {log}, whose verdict is {verdict}. The top's shift row is its worst quarter.\n")
        file.write("# The maps band the drop at each instance at 0.25, 0.5, 0.75, 1.0, 1.25, 1.5, 1.8 and 2.25% of\n")
        file.write("# the supply, green to red, and dark red above. A slice is one point in the top's map.\n")
        file.write("\n".join(lines) + "\n")
    return status


# GDS read-back

def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def gds(arguments):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.level]:
        fail(f"top cells {tops}, {arguments.level} expected")
    top = layout.top_cells()[0]
    box = top.dbbox()
    width, height = lef_size(arguments.lef, arguments.level)
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        fail(f"the layout spans {box}, the abstract 0,0 to {width},{height} um")
    # The RAM views of the kit have no layout, so their cells are the only empty ones
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not name.startswith("fake")]
    if unexpected:
        fail(f"empty cells {unexpected}")
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    wanted = {"gme_slice": {"fakeregfile_128x64": 8}, "gme_top": {"gme_slice": 4, "fakeram7_2048x39": 2}}[arguments.level]
    for name, count in wanted.items():
        if placed.get(name, 0) != count:
            fail(f"{placed.get(name, 0)} instances of {name}, {count} expected")
    blocks = ", ".join(f"{count} {name}" for name, count in wanted.items())
    print(f"PASS read by KLayout: one top cell {arguments.level} of {width} by {height} um, as the abstract, "
          f"with {blocks} and {layout.cells()} cells; empty: {', '.join(empty)}")
    return 0


# Manifest

def commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        return "unknown"
    dirty = subprocess.run(["git", "--no-optional-locks", "-C", root, "diff", "--quiet", "HEAD", "--"])
    return head.stdout.strip() + ("-dirty" if dirty.returncode else "")


def manifest(arguments):
    results = {}
    readback = os.path.join(arguments.work, "handoff_readback", "readback.tsv")
    if os.path.exists(readback):
        with open(readback) as file:
            for line in file:
                view, verdict, detail = line.rstrip("\n").split("\t", 2)
                results[view] = (verdict, detail)
    reports = {}
    for level in ("gme_slice", "gme_top"):
        path = os.path.join(arguments.build, "signoff", level, "report.json")
        if os.path.exists(path):
            with open(path) as file:
                reports[level] = json.load(file)
    source_root = os.path.dirname(arguments.build.rstrip("/"))
    made = commit(source_root)
    status = 0
    rows = []
    substitutes = os.environ.get("HANDOFF_SUBSTITUTE", "").split()
    substitutes = dict(zip(substitutes[::2], substitutes[1::2]))
    for view, what, source, how in VIEWS:
        path = os.path.join(arguments.out, substitutes.get(view, view))
        if not os.path.exists(path):
            rows.append((view, what, "missing", made, source, "not written"))
            status = 1
            continue
        verdict, detail = results.get(view, ("not read back", NOT_READ.get(view) or "no read-back ran"))
        if verdict == "fail":
            status = 1
        # A copy that sign-off read as an input must be the same file
        signed = []
        for level, report in reports.items():
            digest = report.get("inputs", {}).get(f"build/{source}")
            if digest is None:
                continue
            if how == "copy" and digest == sha256(path):
                signed.append(level)
            elif how == "copy":
                verdict, detail = "fail", f"differs from the file that sign-off of {level} read"
                status = 1
        if signed:
            detail += f"; the file that sign-off of {' and '.join(signed)} read"
        made_by = "copied" if how == "copy" else f"written by {how}"
        rows.append((view, what, verdict, made, f"build/{source} ({made_by})", detail))
    verdicts = ", ".join(f"{level} {report.get('verdict')}" for level, report in reports.items())
    with open(arguments.manifest or os.path.join(arguments.out, "MANIFEST.tsv"), "w") as file:
        file.write(f"# gme_top hand-off views, written by make handoff on "
                   f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC\n")
        file.write(f"# Run: {arguments.build}, commit {made}; sign-off verdicts: {verdicts or 'none found'}\n")
        file.write("# Corners: slow is SS at 0.63 V and 100 C, typical TT, fast FF. Times in ps, capacitances in fF.\n")
        file.write("view\tcontents\tread_back\tcommit\tmade_from\tread_back_detail\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    for row in rows:
        print(f"{row[2]:14} {row[0]}")
    for row in rows:
        if row[2] in ("fail", "missing"):
            print(f"FAIL {row[0]}: {row[5]}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("collect", "power", "manifest"):
        command = commands.add_parser(name)
        command.add_argument("--build", required=True, help="build folder of the sign-off run")
        command.add_argument("--out", required=True, help="hand-off folder")
        command.add_argument("--work", help="work folder of the read-back")
        command.add_argument("--manifest", help="manifest to write in place of the hand-off folder's")
    command = commands.add_parser("gds")
    command.add_argument("--level", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build) if hasattr(arguments, "build") else None
    return {"collect": collect, "power": power, "manifest": manifest, "gds": gds}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
