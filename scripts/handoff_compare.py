#!/usr/bin/env python3
import hashlib
import json
import os
import pathlib
import re
import shutil
import sys

import handoff_sdc

root = pathlib.Path(__file__).resolve().parent.parent
os.chdir(root)

LEVELS = ["wge_tile", "wge_dequant", "wge_top"]
PARTITIONS = ["wge_tile", "wge_dequant"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


def results(level):
    return f"build/{level}/results/asap7/{level}/base"


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Comparison:
    def __init__(self, out):
        self.out = pathlib.Path(out)
        self.lines = []
        self.failures = 0
        self.checked = set()
        self.reports = {}
        for level in LEVELS:
            path = pathlib.Path(f"build/signoff/{level}/report.json")
            if path.exists():
                self.reports[level] = json.loads(path.read_text())

    def result(self, name, passed, text):
        self.checked.add(name)
        self.failures += not passed
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    def handed(self, name):
        path = self.out / name
        if not path.is_file():
            self.result(name, False, "missing from the hand-off")
            return None
        return path

    def readers(self, path):
        return {level: report["inputs"][path] for level, report in self.reports.items() if path in report["inputs"]}

    # a file that sign-off read, by the hash that its report recorded
    def read_by_signoff(self, name, path):
        handed = self.handed(name)
        readers = self.readers(path)
        if handed is None:
            return
        if not readers:
            self.result(name, False, f"no sign-off report records {path} among its inputs")
            return
        recorded = set(readers.values())
        levels = ", ".join(sorted(readers))
        if len(recorded) > 1:
            self.result(name, False, f"the sign-off runs of {levels} read different versions of {path}")
            return
        recorded = recorded.pop()
        digest = sha(handed)
        if digest != recorded:
            current = sha(path) if os.path.exists(path) else "missing"
            changed = "" if current == recorded else f", and {path} itself now reads {current[:12]}"
            self.result(name, False, f"sha256 {digest[:12]}, but sign-off of {levels} read {path} at {recorded[:12]}{changed}")
            return
        self.result(name, True, f"identical to {path}, read by sign-off of {levels} (sha256 {recorded[:12]})")

    # a file that the sign-off run wrote from the database it read and then used
    def written_by_signoff(self, name, level, path):
        handed = self.handed(name)
        if handed is None:
            return
        if not self.database_is_signed_off(name, level):
            return
        if not os.path.exists(path):
            self.result(name, False, f"{path} of the sign-off run is missing")
            return
        if not same_bytes(handed, path):
            self.result(name, False, f"differs from {path}, which sign-off of {level} wrote from its database")
            return
        self.result(name, True, f"identical to {path}, written and read by sign-off of {level} from its database")

    def database_is_signed_off(self, name, level):
        odb = f"{results(level)}/6_final.odb"
        recorded = self.reports.get(level, {}).get("inputs", {}).get(odb)
        if recorded is None:
            self.result(name, False, f"sign-off of {level} records no {odb}")
            return False
        if not os.path.exists(odb) or sha(odb) != recorded:
            self.result(name, False, f"{odb} is not the database that sign-off of {level} read")
            return False
        return True

    # not read by sign-off: the flow's own result that the file was copied from
    def flow_result(self, name, path):
        handed = self.handed(name)
        if handed is None:
            return
        if not os.path.exists(path):
            self.result(name, False, f"{path} is missing")
        elif not same_bytes(handed, path):
            self.result(name, False, f"differs from {path}")
        else:
            self.result(name, True, f"not read by sign-off; identical to the flow's {path}")


def same_bytes(first, second):
    return os.path.getsize(first) == os.path.getsize(second) and sha(first) == sha(second)


# Sign-off writes its parasitics with the divider "|" and the flow with "/", which escapes
# a slash inside a name as "\/". Apart from the date, no other difference is allowed.
def compare_spef(handed, signed):
    differences = []
    with open(handed) as flow, open(signed) as signoff:
        for number, (ours, theirs) in enumerate(zip(flow, signoff), 1):
            if ours == theirs or (ours.startswith("*DATE") and theirs.startswith("*DATE")):
                continue
            if ours.startswith("*DIVIDER") and theirs.startswith("*DIVIDER"):
                continue
            if ours.replace("\\/", "/") == theirs:
                continue
            differences.append(number)
            if len(differences) == 3:
                break
        if not differences and (flow.readline() or signoff.readline()):
            differences.append("length")
    return differences


def spef(comparison, level):
    name = f"{level}/{level}.spef"
    handed = comparison.handed(name)
    if handed is None or not comparison.database_is_signed_off(name, level):
        return
    read = []
    for mode in MODES:
        for corner in CORNERS:
            script = pathlib.Path(f"build/signoff/{level}/timing/{mode}/{corner}/sta.tcl")
            match = re.search(r'^set ::so::spef "([^"]*)"', script.read_text(), re.M) if script.exists() else None
            if not match:
                comparison.result(name, False, f"{script} is missing or names no parasitics")
                return
            read.append(f"build/signoff/{level}/parasitics/{os.path.basename(match.group(1))}")
    for path in sorted(set(read)):
        if not os.path.exists(path):
            comparison.result(name, False, f"{path}, read by sign-off's timing, is missing")
            return
        differences = compare_spef(handed, path)
        if differences:
            comparison.result(name, False, f"differs from {path} (lines {differences})")
            return
    comparison.result(name, True, f"one extraction for every corner; equal to {', '.join(sorted(set(read)))}, "
                      "which sign-off's timing read at SS, TT and FF, apart from the date, the divider and escaped slashes")


# The top's GDS is compared whole with the file sign-off read. The partitions' cells inside it
# must also be those of the partitions' own signed-off GDS, and the PLL and the SRAMs have no
# layout in it, as sign-off read none.
def merged_cells(comparison, name):
    import klayout.db as db

    handed = comparison.out / name
    if not handed.is_file():
        return
    top = db.Layout()
    top.read(str(handed))
    notes = []
    for partition in PARTITIONS:
        cell = top.cell(partition)
        if cell is None:
            comparison.result(name, False, f"holds no cell {partition}")
            return
        own = db.Layout()
        own.read(f"{results(partition)}/6_final.gds")
        differences = []
        diff = db.LayoutDiff()
        for event in ("on_cell_in_a_only", "on_cell_in_b_only", "on_bbox_differs", "on_cell_name_differs",
                      "on_polygon_in_a_only", "on_polygon_in_b_only", "on_path_in_a_only", "on_path_in_b_only",
                      "on_box_in_a_only", "on_box_in_b_only", "on_text_in_a_only", "on_text_in_b_only",
                      "on_edge_in_a_only", "on_edge_in_b_only", "on_instance_in_a_only", "on_instance_in_b_only",
                      "on_dbu_differs"):
            setattr(diff, event, lambda *args, event=event: differences.append(event))
        # Layers that only the top uses are no difference, if the partition's cell has no shape on them.
        extra = []
        diff.on_layer_in_b_only = lambda layer: extra.append(layer)
        diff.compare(own.top_cell(), cell, 0)
        for info in extra:
            index = top.find_layer(info)
            if index is not None and not cell.begin_shapes_rec(index).at_end():
                differences.append(f"shapes on {info}")
        if differences:
            comparison.result(name, False, f"its {partition} cell differs from {results(partition)}/6_final.gds "
                              f"({len(differences)} differences, first {differences[0]})")
            return
        notes.append(partition)
    empty = [cell for cell in ("npu_pll", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64")
             if top.cell(cell) is not None and top.cell(cell).is_empty()]
    if "npu_pll" not in empty:
        comparison.result(name, False, "the PLL's cell npu_pll is missing or not empty")
        return
    comparison.result(name, True, f"cells {' and '.join(notes)} equal to the partitions' signed-off GDS; "
                      f"{', '.join(empty)} empty, since sign-off read no layout of them")


# The clk_out table comes from the database that sign-off read, and its sessions must see the
# same mean clock arrival as sign-off's timing at each corner.
def clock_table(comparison):
    name = "wge_top/clk_out_delay.csv"
    inputs = comparison.handed("wge_top/clk_out_delay.inputs")
    table = comparison.handed(name)
    if inputs is None or table is None:
        return
    odb = f"{results('wge_top')}/6_final.odb"
    expected = {odb: comparison.reports.get("wge_top", {}).get("inputs", {}).get(odb)}
    for handed in ("wge_top/wge_top.spef", "wge_top/wge_top.func.sdc"):
        expected[handed] = sha(comparison.out / handed) if (comparison.out / handed).exists() else None
    listed = {}
    for line in inputs.read_text().splitlines():
        if line and not line.startswith("#"):
            digest, path = line.split(None, 1)
            listed[path] = digest
    wrong = [path for path, digest in expected.items() if digest is None or listed.get(path) != digest]
    if wrong:
        comparison.result(name, False, f"not written from the signed-off inputs: {', '.join(wrong)}")
        comparison.checked.add("wge_top/clk_out_delay.inputs")
        return
    comparison.result("wge_top/clk_out_delay.inputs", True, "the database sign-off read, and the hand-off's SPEF and SDC")
    figures = comparison.reports["wge_top"]["figures"]
    rows = handoff_sdc.rows(table)
    seen = []
    for corner in CORNERS:
        key = f"clock_arrival_core_clk_func_{corner}_ns"
        if key not in figures:
            comparison.result(name, False, f"sign-off's report has no {key}")
            return
        ours = float(rows[corner]["core_clk_mean_arrival_ps"])
        theirs = figures[key] * 1000.0
        if abs(ours - theirs) > 0.06:
            comparison.result(name, False, f"core_clk mean arrival {ours:.1f} ps at {corner}, sign-off {theirs:.2f} ps")
            return
        seen.append(f"{corner} {theirs:.1f}")
    comparison.result(name, True, "from the database sign-off read; core_clk mean arrival as in sign-off's timing "
                      f"({', '.join(seen)} ps); sign-off reports no clk_out delay to compare")


def generated(comparison):
    try:
        files = handoff_sdc.generated(comparison.out)
    except (SystemExit, OSError, KeyError, ValueError) as error:
        comparison.result("generated constraints", False, f"cannot be generated again: {error}")
        return
    for name, text in files.items():
        handed = comparison.handed(name)
        if handed is None:
            continue
        source = "wge_top.func.sdc and clk_out_delay.csv" if "interface" in name else f"the PLL sections of wge_top.{name.split('.')[1]}.sdc"
        if handed.read_text() != text:
            comparison.result(name, False, f"differs from its generation from {source}")
        else:
            comparison.result(name, True, f"as generated from {source} above")


def manifest(comparison):
    name = "manifest.sha256"
    handed = comparison.handed(name)
    if handed is None:
        return
    listed = {}
    for line in handed.read_text().splitlines():
        digest, path = line.split(None, 1)
        listed[path.removeprefix("./")] = digest
    actual = {str(path.relative_to(comparison.out)): None for path in comparison.out.rglob("*") if path.is_file()}
    actual.pop(name)
    wrong = [path for path in sorted(set(listed) | set(actual))
             if path not in listed or path not in actual or sha(comparison.out / path) != listed[path]]
    if wrong:
        comparison.result(name, False, f"does not match {', '.join(wrong[:5])}")
    else:
        comparison.result(name, True, f"matches all {len(listed)} files")


def compare(out):
    comparison = Comparison(out)
    missing = [level for level in LEVELS if level not in comparison.reports]
    if missing:
        comparison.result("sign-off reports", False, f"no build/signoff/LEVEL/report.json for {', '.join(missing)}")
        return comparison

    for level in LEVELS:
        base = results(level)
        comparison.read_by_signoff(f"{level}/{level}.gds", f"{base}/6_final.gds")
        comparison.written_by_signoff(f"{level}/{level}.v", level, f"build/signoff/{level}/layout/final.v")
        spef(comparison, level)
        for mode in MODES:
            comparison.read_by_signoff(f"{level}/{level}.{mode}.sdc", f"constraints/{level}.{mode}.sdc")
            for corner in CORNERS:
                comparison.written_by_signoff(f"{level}/{level}.{mode}.{corner.lower()}.resolved.sdc", level,
                                              f"build/signoff/{level}/timing/{mode}/{corner}/effective.sdc")
        views = [f"{level}.lef"] + [f"{level}_{corner.lower()}.lib" for corner in CORNERS]
        for view in views:
            if level in PARTITIONS:
                comparison.read_by_signoff(f"{level}/{view}", f"{base}/{view}")
            else:
                comparison.flow_result(f"{level}/{view}", f"{base}/{view}")
    merged_cells(comparison, "wge_top/wge_top.gds")

    for view in ["npu_pll.lef", "npu_pll.v"] + [f"npu_pll_{corner.lower()}.lib" for corner in CORNERS]:
        comparison.read_by_signoff(f"npu_pll/{view}", f"ip/npu_pll/{view}")

    clock_table(comparison)
    generated(comparison)
    manifest(comparison)

    unexpected = [str(path.relative_to(comparison.out)) for path in sorted(comparison.out.rglob("*"))
                  if path.is_file() and str(path.relative_to(comparison.out)) not in comparison.checked]
    for name in unexpected:
        comparison.result(name, False, "not a file of the hand-off")
    return comparison


# A copy of the hand-off with one partition LEF changed, which the comparison must report.
def planted(out):
    copy = pathlib.Path("build/checks/handoff_planted")
    shutil.rmtree(copy, ignore_errors=True)
    for path in sorted(pathlib.Path(out).rglob("*")):
        if path.is_file():
            target = copy / path.relative_to(out)
            target.parent.mkdir(parents=True, exist_ok=True)
            os.link(path, target)
    lef = copy / "wge_tile/wge_tile.lef"
    text = lef.read_text()
    changed = re.sub(r"(SIZE \d+\.\d*?)(\d) ", lambda match: match.group(1) + str((int(match.group(2)) + 1) % 10) + " ",
                     text, count=1)
    if changed == text:
        raise SystemExit("handoff_compare: no SIZE line to change in wge_tile.lef")
    # the link is removed first, so the hand-off's own file stays as it is
    lef.unlink()
    lef.write_text(changed)
    return copy


def main():
    out = pathlib.Path(os.environ.get("HANDOFF_DIR", "build/handoff"))
    stem = "handoff_compare"
    if os.environ.get("HANDOFF_PLANT") == "1":
        out = planted(out)
        stem = "handoff_planted"
    comparison = compare(out)
    verdict = "PASS" if comparison.failures == 0 else "FAIL"
    summary = f"{verdict} {stem}: {comparison.failures} failed of {len(comparison.lines)} comparisons in {out}"
    pathlib.Path("build/checks").mkdir(parents=True, exist_ok=True)
    pathlib.Path(f"build/checks/{stem}.rpt").write_text("\n".join(comparison.lines + [summary]) + "\n")
    print("\n".join(comparison.lines + [summary]))
    sys.exit(0 if comparison.failures == 0 else 1)


if __name__ == "__main__":
    main()
