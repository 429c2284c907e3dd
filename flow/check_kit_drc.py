#!/usr/bin/env python3
"""The kit's DRC decks, main and extra rules, over a whole merged top GDS.

Sign-off's drc takes the kit's SRAMs and the partitions as black boxes and, on a die of this size, leaves
the kit's extra rules out (signoff/pending, macro_edge_drc). This check runs the kit's run_drc.py with
both decks (ihp-sg13g2 main tables and sg13g2_maximal), density aside, over the whole merged layout: the
top, its partitions and every SRAM, inside and out. It allows one kind of marker alone: a marker of the
kit's grid rules (GRID_RULE) that lies wholly inside an instance of one of the kit's SRAMs, anywhere in
the hierarchy, which is the kit's own drawing. Every other marker fails the check.

With --clip X1 Y1 X2 Y2 (um, the top's coordinates) the decks run on that window of the layout alone;
markers within MARGIN um of the window's edge come from shapes that the cut left behind, and are counted
and printed, not judged.

    check_kit_drc.py GDS --work DIR [--jobs 4] [--clip X1 Y1 X2 Y2 [--margin 2.0]]

Exit 0 only if both decks ran to their end, the marker database was read in full and no marker was
judged. A missing GDS, deck, log line or database, or an unparsed marker fails.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_macro_edges import BOUNDARY, GRID_RULE, fail, finished_database, read_markers  # noqa: E402

KIT_SRAM = re.compile(r"^RM_IHPSG13_[12]P_\d+x\d+_c\d")


def kit_srams(layout, top):
    """The box of every placement of each of the kit's SRAMs in the top's coordinates, in um."""
    boundary = layout.find_layer(*BOUNDARY)
    boxes = []
    for cell in layout.each_cell():
        if not KIT_SRAM.search(cell.name):
            continue
        box = cell.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
        if box.empty():
            box = cell.dbbox()
        iterator = db.RecursiveInstanceIterator(layout, top)
        iterator.targets = [cell.cell_index()]
        while not iterator.at_end():
            trans = iterator.dtrans() * iterator.current_inst_element().inst().dcplx_trans
            boxes.append((cell.name, box.transformed(trans)))
            iterator.next()
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="parts of the main deck and threads of each")
    parser.add_argument("--clip", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--margin", type=float, default=2.0)
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.work, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    srams = kit_srams(layout, top)
    print(f"kit drc: {args.gds}, top cell {top.name}, {len(srams)} SRAM placements "
          + ", ".join(f"{count} {name}" for name, count in sorted(collections.Counter(n for n, _ in srams).items())))

    gds, top_name, window = args.gds, top.name, None
    if args.clip:
        window = db.DBox(*args.clip)
        if window.width() <= 2 * args.margin or window.height() <= 2 * args.margin:
            fail("the window must leave part of itself judged")
        clipped = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
        layout.rename_cell(clipped, "KIT_DRC_WINDOW")
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        options.gds2_write_timestamps = False
        gds, top_name = os.path.join(args.work, "window.gds"), "KIT_DRC_WINDOW"
        layout.write(gds, options)
        print(f"kit drc: window {window} written to {gds}")

    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "drc", "run_drc.py")
    if not os.path.exists(deck):
        fail(f"no kit DRC runner at {deck}")
    run_dir = os.path.join(args.work, "drc")
    subprocess.run(["rm", "-rf", run_dir], check=True)
    os.makedirs(run_dir)
    command = [sys.executable, deck, f"--path={gds}", f"--topcell={top_name}", f"--run_dir={run_dir}",
               f"--mp={args.jobs}", f"--density_thr={args.jobs}", "--no_density"]
    print("kit drc: " + " ".join(command), flush=True)
    with open(os.path.join(run_dir, "run_drc.out"), "w") as log:
        returncode = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    markers = read_markers(finished_database(run_dir, returncode))

    judged = collections.defaultdict(list)
    allowed = collections.Counter()
    near_cut = collections.Counter()
    inner = window.enlarged(-args.margin, -args.margin) if window else None
    for rule, box in markers:
        if inner is not None and not box.inside(inner):
            near_cut[rule] += 1
        elif GRID_RULE.search(rule) and any(box.inside(sram) for _, sram in srams):
            allowed[rule] += 1
        else:
            judged[rule].append(box)

    print(f"kit drc: {len(markers)} markers, {sum(allowed.values())} of grid rules inside the kit's SRAMs "
          f"(allowed), {sum(near_cut.values())} within {args.margin:g} um of the window's edge (not judged), "
          f"{sum(len(v) for v in judged.values())} judged")
    for rule in sorted(allowed):
        print(f"  grid rule inside the kit's SRAMs, allowed: {rule} {allowed[rule]}")
    for rule in sorted(near_cut):
        print(f"  near the window's edge, not judged: {rule} {near_cut[rule]}")
    for rule in sorted(judged):
        boxes = judged[rule]
        where = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in boxes[:4])
        print(f"  {rule}: {len(boxes)} at {where}{' and more' if len(boxes) > 4 else ''}")
    if judged:
        fail(f"{sum(len(v) for v in judged.values())} markers of {len(judged)} rules of the kit's decks "
             f"in {args.gds}{' (window)' if window else ''}")
    print(f"PASS: no marker of the kit's main and extra rules in {args.gds}{' (window)' if window else ''}, "
          f"grid rules inside the kit's SRAMs aside")


if __name__ == "__main__":
    main()
