# $PYTHON_EXE scripts/handoff/write_manifest.py HANDOFF_DIR RESULTS SPEF_DIR RUN_NAME

import hashlib
import re
import subprocess
import sys
from pathlib import Path

import klayout.db

BLOCK = "sagebrush_red"
PROJECT = Path(__file__).resolve().parents[2]
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


NOTES = [
    "Notes for the chip:",
    "  The timing models cover the functional mode (scan_en and test_mode low). Their arcs count the block's",
    "  own clock trees and the slews of the interface's drivers (sg13g2_buf_8 on the clocks, sg13g2_buf_4 on the",
    "  inputs) but not the drivers' delays, which the chip times itself. The setup and hold checks of the clocked",
    "  inputs include the block's 5% derates, and the clock-to-output arcs do not: the chip derates those as it",
    "  derates its own cells.",
    "  Scan shift has no model. It is timed flat from the netlist, the SPEF and the shift constraints: both clocks",
    "  at 40 ns, scan_en and test_mode held at 1, and every other port given 10 ns, a quarter of the period, from",
    "  the mean clock arrival of its clock (scan chains 0 to 7 on clk_core, chain 8 and the sample stream on clk_fe).",
    "  The LEF's pins lie on the block's tracks (Metal1 to Metal5 at 0.48 um across and 0.42 um up), so the chip",
    "  uses the same pitches and places the block on them. The chip's TopMetal2 straps join the TopMetal1 supply",
    "  pins with vias at every crossing.",
    "",
]


def fail(message):
    print(f"write_manifest: FAIL: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def git(*arguments):
    return subprocess.run(["git", "-C", str(PROJECT), *arguments], capture_output=True, text=True, check=True).stdout


def sram_layouts(gds):
    """Each SRAM cell that the top cell places, with whether its own layout (Activ shapes) is in the file, and the
    number of fill cells placed."""
    layout = klayout.db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != BLOCK:
        fail(f"{gds} has the top cells {[cell.name for cell in tops]}, not {BLOCK} alone")
    active = layout.find_layer(1, 0)
    found = {}
    fills = 0
    for instance in tops[0].each_inst():
        cell = instance.cell
        if cell.name.startswith("sg13g2_fill_"):
            fills += instance.size()
        if not cell.name.startswith("RM_IHPSG13_"):
            continue
        shapes = 0
        if active is not None and not cell.is_ghost_cell():
            shapes = sum(1 for _ in cell.begin_shapes_rec(active))
        count, _ = found.get(cell.name, (0, shapes))
        found[cell.name] = (count + 1, shapes)
    return found, fills


def main():
    if len(sys.argv) != 5:
        print("usage: write_manifest.py HANDOFF_DIR RESULTS SPEF_DIR RUN_NAME", file=sys.stderr)
        return 2
    out, results, spef_dir, run = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
    if not run:
        fail("no run name")

    views = [
        (f"{BLOCK}.gds", "layout with fill cells, copy of the flow's 6_final.gds"),
        (f"{BLOCK}.lef", "abstract: outline, signal pins, TopMetal1 supply pins, obstructions Metal1 to Metal5 and TopMetal1"),
    ]
    for corner, name in CORNERS:
        views.append((f"{BLOCK}.{corner}.lib", f"timing model, func mode, {name}, extracted parasitics, propagated clocks"))
    views += [
        (f"{BLOCK}.v", "netlist without fill cells, no supply pins"),
        (f"{BLOCK}.physical.v", "netlist with every cell and the VDD and VSS connections"),
    ]
    for corner, name in CORNERS:
        views.append((f"{BLOCK}.{corner}.spef", f"extracted parasitics, {name}, copy of sign-off's"))
    views += [
        (f"{BLOCK}.func.sdc", "constraints, functional mode, 150 MHz grade (clk_core 6.666 ns), self-contained"),
        (f"{BLOCK}.func_133mhz.sdc", "constraints, functional mode, 133 MHz grade (clk_core 7.518 ns), self-contained"),
        (f"{BLOCK}.shift.sdc", "constraints, scan shift mode, self-contained"),
        (f"{BLOCK}.read_ports.rpt", "read-port report of the final layout, slow corner"),
    ]
    for name, _ in views:
        if not (out / name).is_file():
            fail(f"{out / name} is missing")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    srams, fills = sram_layouts(out / f"{BLOCK}.gds")
    if not srams:
        fail(f"{BLOCK}.gds places no SRAM cell")
    report = (out / f"{BLOCK}.read_ports.rpt").read_text()
    verdict = re.search(r"^port_report: (PASS|FAIL: .*)$", report, re.M)
    if not verdict:
        fail(f"{BLOCK}.read_ports.rpt has no verdict")

    lines = [
        f"block      {BLOCK}",
        f"run        {run}",
        f"commit     {commit}" + (f" with {len(changed)} changed files ({', '.join(changed)})" if changed else ""),
        f"results    {results.resolve()}",
        f"parasitics {spef_dir.resolve()}",
        "",
        f"{'view':<34} {'bytes':>11}  {'sha256':<64}  contents",
    ]
    for name, contents in views:
        path = out / name
        lines.append(f"{name:<34} {path.stat().st_size:>11}  {digest(path)}  {contents}")
    lines.append("")
    if fills == 0:
        fail(f"{BLOCK}.gds places no fill cell")
    lines.append(f"fill cells in the GDS: {fills}")
    lines.append("SRAM layouts in the GDS:")
    for name, (count, shapes) in sorted(srams.items()):
        kind = f"merged ({shapes} Activ shapes in its hierarchy)" if shapes else "referenced only, no layout of its own"
        lines.append(f"  {name}: {count} placed, {kind}")
    lines.append(f"read ports: {verdict.group(1)}")
    lines.append("")
    lines.append("Mean clock arrival at the block's registers, from which the port budgets count:")
    for corner, name in CORNERS:
        comment = re.search(r'^\s*comment\s*:\s*"mean clock arrival at the registers: (.*)";$',
                            (out / f"{BLOCK}.{corner}.lib").read_text()[:4000], re.M)
        if not comment:
            fail(f"{BLOCK}.{corner}.lib carries no mean clock arrival")
        lines.append(f"  {name}: {comment.group(1)}")
    lines.append("")
    lines += NOTES
    (out / f"{BLOCK}.manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if any(shapes == 0 for _, shapes in srams.values()):
        print("write_manifest: note: some SRAM layouts are only referenced and must be merged at the chip")
    print("write_manifest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
