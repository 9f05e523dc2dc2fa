# Per-layer digests of a level's GDS, independent of hierarchy, shape order and splitting
# python3 scripts/gds_digest.py write OUT --source TEXT LEVEL=GDS ...
# python3 scripts/gds_digest.py compare DIGEST LEVEL GDS
# python3 scripts/gds_digest.py diff [--allow LAYER,...] LEVEL A B   (A, B: GDS or .digest files)
# Exit 0 when equal (diff: when every difference is allowed), 1 on a difference, 2 when it cannot run.

import argparse
import hashlib
import multiprocessing
import os
import re
import shlex
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A flat merge of the whole top takes minutes and over 4 GB for a single
# layer (Cont), so the top cell is flattened and merged tile by tile. The
# grid is fixed here, which keeps the clipped pieces and so the digest
# canonical. Changing it changes every digest.
TILE = 100000
ORIGIN = (0, 0)
GRID_LINE = f"# grid: tiles of {TILE} x {TILE} database units from {ORIGIN[0]},{ORIGIN[1]}"

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
layout = None


def fail(message):
    print(f"ERROR gds_digest: {message}")
    sys.exit(2)


def layer_names():
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+/\d+)", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names.setdefault(source.group(1), entry.findtext("name").strip())
    return names


def polygon_text(polygon):
    if polygon.holes() == 0:
        return polygon.to_s()

    # Contours come normalized from the merge, but holes keep no fixed order
    hull = ";".join(f"{point.x},{point.y}" for point in polygon.each_point_hull())
    holes = sorted(";".join(f"{point.x},{point.y}" for point in polygon.each_point_hole(hole))
                   for hole in range(polygon.holes()))
    return "(" + "/".join([hull] + holes) + ")"


def digest_layer(layer_index):
    top = layout.top_cell()
    box = top.bbox()
    polygons = hashlib.sha256()
    polygon_count = 0
    x_first = (box.left - ORIGIN[0]) // TILE
    y_first = (box.bottom - ORIGIN[1]) // TILE
    for row in range(y_first, -((ORIGIN[1] - box.top) // TILE)):
        for column in range(x_first, -((ORIGIN[0] - box.right) // TILE)):
            tile = db.Box(ORIGIN[0] + column * TILE, ORIGIN[1] + row * TILE,
                          ORIGIN[0] + (column + 1) * TILE, ORIGIN[1] + (row + 1) * TILE)
            shapes = db.Region(top.begin_shapes_rec_touching(layer_index, tile))
            lines = sorted(polygon_text(polygon) for polygon in (shapes & db.Region(tile)).merged().each())
            polygon_count += len(lines)
            for line in lines:
                polygons.update(line.encode() + b"\n")

    # Labels as position and string, flat and untiled
    labels = []
    shapes = top.begin_shapes_rec(layer_index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        labels.append(f"{text.x},{text.y} {text.string}")
        shapes.next()
    labels.sort()
    label_digest = hashlib.sha256("".join(line + "\n" for line in labels).encode()).hexdigest()

    info = layout.get_info(layer_index)
    key = f"{info.layer}/{info.datatype}"
    rows = []
    if polygon_count or not labels:
        rows.append((key, "polygons", polygon_count, polygons.hexdigest()))
    if labels:
        rows.append((key, "labels", len(labels), label_digest))
    return rows


def digest_gds(level, path, jobs):
    global layout
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{path}: top cells are {tops}, not {level} alone")
    layout.update()

    names = layer_names()
    try:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = pool.map(digest_layer, layout.layer_indexes(), chunksize=1)
    except Exception as error:
        fail(f"digest of {path} stopped: {error!r}")
    rows = {}
    for key, kind, count, digest in [row for result in results for row in result]:
        name = names.get(key, "unnamed")
        if kind == "labels":
            name += ".labels"
        rows[(name, key)] = (count, digest)
    print(f"digest {level}: {path}, {len(rows)} layers, {time.time() - started:.0f} s", file=sys.stderr)
    return rows


def read_digest(path, level):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if GRID_LINE not in text.splitlines():
        fail(f"{path} was not written on this script's tile grid")
    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[3].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[4]):
            fail(f"{path} line {number}: cannot parse '{line}'")
        if fields[0] == level:
            rows[(fields[1], fields[2])] = (int(fields[3]), fields[4])
    if not rows:
        fail(f"{path} holds no layer of {level}")
    return rows


def differences(first, second, first_name, second_name):
    found = []
    for name, key in sorted(set(first) | set(second), key=row_order):
        if (name, key) not in second:
            found.append((name, key, f"missing in {second_name}"))
        elif (name, key) not in first:
            found.append((name, key, f"missing in {first_name}"))
        elif first[(name, key)] != second[(name, key)]:
            (count, digest), (new_count, new_digest) = first[(name, key)], second[(name, key)]
            found.append((name, key, f"{count} {digest[:12]} in {first_name}, "
                                     f"{new_count} {new_digest[:12]} in {second_name}"))
    return found


def row_order(row):
    layer, datatype = row[1].split("/")
    return int(layer), int(datatype), row[0]


def versions():
    lines = []
    try:
        klayout = subprocess.run(["klayout", "-v"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"klayout -v: {error}")
    lines.append(f"# {klayout} (klayout -v), Python module {db.__version__}")

    changelog = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/CHANGELOG.md")
    try:
        release = re.search(r"^## (.+)$", open(changelog).read(), re.M)
    except OSError as error:
        fail(f"cannot read {changelog}: {error}")
    if not release:
        fail(f"no release heading in {changelog}")
    lines.append(f"# kit ihp-sg13g2, CHANGELOG {release.group(1).strip()}")

    # Synthesis and router versions through the step table of tools/README.rst
    readme = os.path.join(REPOSITORY, "tools/README.rst")
    try:
        text = open(readme).read()
    except OSError as error:
        fail(f"cannot read {readme}: {error}")
    table_rows = []
    for line in text.splitlines():
        if re.match(r"\s*\* - ", line):
            table_rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and table_rows:
            table_rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.strip() and table_rows and not line.lstrip().startswith((".", ":")):
            table_rows[-1][-1] += " " + line.strip()
    tool_versions = {row[0]: row[1] for row in table_rows if len(row) == 2}
    for step, pattern in (("synthesis", r"^synthesis$"), ("router", r"\brouting\b")):
        tools = {row[1] for row in table_rows if len(row) == 3 and re.search(pattern, row[0])}
        if len(tools) != 1 or next(iter(tools)) not in tool_versions:
            fail(f"cannot find the {step} version in {readme}")
        lines.append(f"# {step} {tool_versions[tools.pop()]}")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--jobs", type=int, default=4)
modes = parser.add_subparsers(dest="mode", required=True)
write = modes.add_parser("write")
write.add_argument("out")
write.add_argument("--source", required=True)
write.add_argument("levels", nargs="+", metavar="LEVEL=GDS")
compare = modes.add_parser("compare")
compare.add_argument("digest")
compare.add_argument("level")
compare.add_argument("gds")
diff = modes.add_parser("diff")
diff.add_argument("--allow", default="")
diff.add_argument("level")
diff.add_argument("first")
diff.add_argument("second")
args = parser.parse_args()

if args.mode == "write":
    tool_lines = versions()
    inputs = []
    body = []
    for pair in args.levels:
        level, _, path = pair.partition("=")
        rows = digest_gds(level, path, args.jobs)
        with open(path, "rb") as gds:
            inputs.append(f"# {level} from {path}, file sha256 {hashlib.sha256(gds.read()).hexdigest()}")
        for name, key in sorted(rows, key=row_order):
            body.append(f"{level} {name} {key} {rows[(name, key)][0]} {rows[(name, key)][1]}")

    header = [f"# Generated by scripts/gds_digest.py, do not edit: python3 scripts/gds_digest.py "
              f"{shlex.join(sys.argv[1:])}",
              f"# source: {args.source}"]
    header += inputs + tool_lines
    header += [GRID_LINE,
               "# labels are digested apart from the shapes of their layer, as position and string",
               "# level layer layer/datatype count sha256"]
    with open(args.out, "w") as out:
        out.write("\n".join(header + body) + "\n")
    print(f"wrote {args.out}: {len(body)} rows")

elif args.mode == "compare":
    found = differences(read_digest(args.digest, args.level), digest_gds(args.level, args.gds, args.jobs),
                        "the digest file", "the GDS")
    for name, key, text in found:
        print(f"DIFF {args.level} {name} {key}: {text}")
    if found:
        print(f"FAIL gds_digest: {len(found)} layers of {args.level} differ from {args.digest}")
        sys.exit(1)
    print(f"PASS gds_digest: {args.gds} equals {args.digest} on every layer of {args.level}")

else:
    sides = []
    for path in (args.first, args.second):
        if path.endswith(".digest"):
            sides.append(read_digest(path, args.level))
        else:
            sides.append(digest_gds(args.level, path, args.jobs))
    found = differences(*sides, "the first", "the second")
    for name, key, text in found:
        print(f"DIFF {args.level} {name} {key}: {text}")
    changed = sorted({name.split(".")[0] for name, key, text in found})
    print(f"layers changed: {' '.join(changed) or 'none'}")
    allowed = set(filter(None, args.allow.split(",")))
    if allowed and set(changed) - allowed:
        print(f"FAIL gds_digest: {' '.join(sorted(set(changed) - allowed))} changed, "
              f"only {' '.join(sorted(allowed))} may")
        sys.exit(1)
