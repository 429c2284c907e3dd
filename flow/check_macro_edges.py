#!/usr/bin/env python3
"""The kit's DRC decks on the strips of a top's GDS where its macros meet.

Sign-off checks each partition on its own and takes the kit's SRAMs as black boxes, so nothing of its
own looks at the merged layout where a partition, an SRAM and the top's rows meet. This check cuts the
merged GDS along every edge of every macro instance that lies inside the die (partitions and SRAMs, each
found by its PR boundary), runs the kit's run_drc.py on the strips with its main and its extra rules
(sg13g2_maximal), in groups of strips side by side, and fails on any marker at least MARGIN um inside
the strips. Markers nearer a cut line come from shapes that the cut left behind; they are counted and printed by rule, never judged, and so
are markers of the kit's grid rules, which belong to one shape as drawn (see GRID_RULE).

    check_macro_edges.py GDS --work DIR [--half-width 4.0] [--margin 2.0] [--jobs 4]

Exit 0 only if the decks ran to their end, their marker database was read in full, and no marker was
judged. A missing GDS, deck, log line or database, or an unparsed marker fails.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

BOUNDARY = (189, 4)
# The kit's grid rules mark a vertex of one shape off the 5 nm grid. Shapes that meet do not move each
# other's vertices, so these belong to one layout as drawn: the top's and the partitions' to their own
# sign-off runs, the SRAMs' to the kit. They are printed, not judged.
GRID_RULE = re.compile(r"_Offgrid$")
MACROS = r"^(acq_channel|RM_IHPSG13_)"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def windows_of(layout, top, half_width, macro_pattern):
    """Strips along each macro edge that is not on the die's edge, in um."""
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        fail("the GDS has no PR boundary layer")
    die = top.dbbox_per_layer(boundary)
    if die.empty():
        die = top.dbbox()
    macros = []
    for inst in top.each_inst():
        cell = inst.cell
        if not re.search(macro_pattern, cell.name):
            continue
        box = cell.dbbox_per_layer(boundary)
        if box.empty():
            fail(f"macro {cell.name} has no PR boundary")
        macros.append((cell.name, box.transformed(inst.dcplx_trans)))
    if not macros:
        fail("no macro instance found")
    strips = []
    for name, box in macros:
        edges = [("south", box.bottom, True), ("north", box.top, True),
                 ("west", box.left, False), ("east", box.right, False)]
        for side, position, horizontal in edges:
            if horizontal:
                if abs(position - die.bottom) < 1e-3 or abs(position - die.top) < 1e-3:
                    continue
                strip = db.DBox(box.left - half_width, position - half_width,
                                box.right + half_width, position + half_width)
            else:
                if abs(position - die.left) < 1e-3 or abs(position - die.right) < 1e-3:
                    continue
                strip = db.DBox(position - half_width, box.bottom - half_width,
                                position + half_width, box.top + half_width)
            strips.append((f"{name} {side}", strip))
    return die, macros, strips


def cut(gds, work, half_width, macro_pattern, jobs):
    """Writes the strips in JOBS groups of about equal area, one GDS each, no two strips of a group meeting;
    gives each group's strips and their region."""
    layout = db.Layout()
    layout.read(gds)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    die, macros, strips = windows_of(layout, top, half_width, macro_pattern)
    print(f"macro edges: die {die}, {len(macros)} macros, {len(strips)} strips of {2 * half_width:g} um, "
          f"{jobs} groups")
    # Strips that overlap or touch go to different groups: within a group every strip is cut apart from
    # the others, so that no shape is written twice and no cut line lies inside the group's region
    groups = [[] for _ in range(jobs)]
    areas = [0.0] * jobs
    for name, strip in sorted(strips, key=lambda entry: -entry[1].area()):
        free = [index for index in range(jobs)
                if not any(strip.overlaps(other) or strip.touches(other) for _, other in groups[index])]
        if not free:
            fail(f"strip {name} meets a strip in each of {jobs} groups; give more groups")
        index = min(free, key=lambda number: areas[number])
        groups[index].append((name, strip))
        areas[index] += strip.area()
    written = []
    for number, group in enumerate(groups):
        if not group:
            continue
        boxes = [strip.to_itype(layout.dbu) for _, strip in group]
        clipped = layout.multi_clip(top.cell_index(), boxes)
        edges = layout.create_cell(f"MACRO_EDGES_{number}")
        for index in clipped:
            edges.insert(db.CellInstArray(index, db.Trans()))
        options = db.SaveLayoutOptions()
        options.select_cell(edges.cell_index())
        options.gds2_write_timestamps = False
        out = os.path.join(work, f"macro_edges_{number}.gds")
        layout.write(out, options)
        region = db.Region()
        for box in boxes:
            region.insert(box)
        region.merge()
        written.append((out, edges.name, group, region))
    return strips, written, layout.dbu


def deck_command(gds, top, run_dir):
    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "drc", "run_drc.py")
    if not os.path.exists(deck):
        fail(f"no kit DRC runner at {deck}")
    return [sys.executable, deck, f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}",
            "--mp=1", "--density_thr=1", "--no_density"]


def finished_database(run_dir, returncode):
    """The merged marker database of a finished run; fails unless both decks ran to their end."""
    text = open(os.path.join(run_dir, "run_drc.out")).read()
    if "Total DRC Run time" not in text:
        fail(f"the kit's DRC did not run to its end (exit {returncode}); see {run_dir}/run_drc.out")
    maximal = [name for name in os.listdir(run_dir) if name.endswith("_sg13g2_maximal.log")]
    if len(maximal) != 1 or "completed" not in open(os.path.join(run_dir, maximal[0])).read():
        fail(f"the kit's extra rules (sg13g2_maximal) did not run to their end in {run_dir}")
    full = [name for name in os.listdir(run_dir) if name.endswith("_full.lyrdb")]
    if len(full) != 1:
        fail(f"expected one merged marker database in {run_dir}, found {len(full)}")
    return os.path.join(run_dir, full[0])


def run_decks(work, written):
    """Both decks on every group at once, one core each; gives each group's marker database."""
    running = []
    for number, (gds, top, _, _) in enumerate(written):
        run_dir = os.path.join(work, f"drc_{number}")
        subprocess.run(["rm", "-rf", run_dir], check=True)
        os.makedirs(run_dir)
        command = deck_command(gds, top, run_dir)
        print("macro edges: " + " ".join(command))
        log = open(os.path.join(run_dir, "run_drc.out"), "w")
        running.append((run_dir, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log))
    databases = []
    for run_dir, process, log in running:
        returncode = process.wait()
        log.close()
        databases.append((run_dir, returncode))
    return [finished_database(run_dir, returncode) for run_dir, returncode in databases]


def cell_transforms(root, path):
    """Every placement of each marker cell in the database's top cell: deep runs report a marker in the
    cell where it was found, in that cell's coordinates, with the cell's references to its parents."""
    references = {}
    for cell in root.find("cells"):
        name = cell.find("name").text
        variant = cell.find("variant").text if cell.find("variant") is not None else None
        key = f"{name}:{variant}" if variant else name
        refs = []
        for ref in cell.find("references"):
            trans = db.DCplxTrans.from_s(ref.find("trans").text)
            refs.append((ref.find("parent").text, trans))
        references[key] = refs
    tops = [key for key, refs in references.items() if not refs]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} cells without a parent")
    placements = {}

    def resolve(key, depth=0):
        if key in placements:
            return placements[key]
        if key not in references or depth > 50:
            fail(f"{path}: cell {key} has no reference chain to the top")
        if not references[key]:
            result = [db.DCplxTrans()]
        else:
            result = [parent_trans * trans for parent, trans in references[key]
                      for parent_trans in resolve(parent, depth + 1)]
        placements[key] = result
        return result

    return {key: resolve(key) for key in references}


def read_markers(path):
    """(rule, box in top coordinates) for each placement of each marker."""
    markers = []
    root = ET.parse(path).getroot()
    transforms = cell_transforms(root, path)
    for item in root.iter("item"):
        category = item.find("category")
        cell = item.find("cell")
        values = item.find("values")
        if category is None or cell is None or values is None:
            fail(f"unparsed marker in {path}")
        rule = category.text.strip().strip("'")
        if cell.text not in transforms:
            fail(f"marker of rule {rule} in {path} names an unknown cell {cell.text}")
        numbers = []
        for value in values.iter("value"):
            text = value.text or ""
            if text.startswith("text:") or text.startswith("float:"):
                continue
            numbers += [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            fail(f"unparsed marker of rule {rule} in {path}: {values[0].text if len(values) else ''}")
        points = [db.DPoint(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
        for trans in transforms[cell.text]:
            moved = [trans * point for point in points]
            xs, ys = [point.x for point in moved], [point.y for point in moved]
            markers.append((rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--half-width", type=float, default=4.0)
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--jobs", type=int, default=4, help="groups of strips, each run on one core")
    parser.add_argument("--macros", default=MACROS)
    args = parser.parse_args()
    if not os.path.exists(args.gds):
        fail(f"no GDS at {args.gds}")
    if args.margin >= args.half_width:
        fail("the margin must leave part of each strip judged")
    os.makedirs(args.work, exist_ok=True)
    strips, written, dbu = cut(args.gds, args.work, args.half_width, args.macros, args.jobs)
    databases = run_decks(args.work, written)

    # Each group is judged against its own strips, whose outer lines are its cut lines
    judged = collections.defaultdict(list)
    near_cut = collections.Counter()
    grid = collections.defaultdict(list)
    markers = []
    for (_, _, _, region), database in zip(written, databases):
        judged_region = region.sized(-int(round(args.margin / dbu)))
        for rule, box in read_markers(database):
            markers.append((rule, box))
            # A marker is judged when all of it lies in the judged part; an edge marker has no area, so its
            # box is taken one database unit wider on each side
            area = db.Region(box.to_itype(dbu).enlarged(1, 1))
            if not (area - judged_region).is_empty():
                near_cut[rule] += 1
            elif GRID_RULE.search(rule):
                grid[rule].append(box)
            else:
                judged[rule].append(box)

    print(f"macro edges: {len(markers)} markers, {sum(near_cut.values())} within {args.margin:g} um of a cut line "
          f"(not judged), {sum(len(v) for v in grid.values())} of grid rules (not judged), "
          f"{sum(len(v) for v in judged.values())} judged")
    for rule in sorted(near_cut):
        print(f"  near a cut line, not judged: {rule} {near_cut[rule]}")
    for rule in sorted(grid):
        where = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in grid[rule][:4])
        print(f"  grid rule, one shape's vertices, not judged: {rule} {len(grid[rule])} at {where}")
    for rule in sorted(judged):
        boxes = judged[rule]
        where = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in boxes[:4])
        print(f"  {rule}: {len(boxes)} at {where}{' and more' if len(boxes) > 4 else ''}")
    if judged:
        fail(f"{sum(len(v) for v in judged.values())} markers of {len(judged)} rules where macros meet "
             f"(strips {args.gds})")
    print(f"PASS: no marker of the kit's main and extra rules along {len(strips)} macro edges of {args.gds}")


if __name__ == "__main__":
    main()
