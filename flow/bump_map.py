# Bump map of the top for the power specification, as an RST table and a picture:
#   python3 flow/bump_map.py SOURCE TABLE PICTURE
# SOURCE is the power grid stage's bumps.tsv or a sign-off configuration with the [power] sources that
# flow/top_sources.tcl wrote from it.
import re
import sys
import textwrap
from collections import defaultdict

SETTINGS = "flow/fagnano.tcl"
BEGIN = "# bump sites, written by flow/top_sources.tcl"
END = "# end of bump sites"


def fail(message):
    print(f"bump map: {message}")
    sys.exit(1)


def setting(text, name):
    match = re.search(rf"^set {name} ([0-9.]+)$", text, re.MULTILINE)
    if not match:
        fail(f"{SETTINGS} has no {name}")
    return float(match.group(1))


def read_table(path):
    """Bumps of the power grid stage's table: net, x, y, then the feed points."""
    bumps = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                net, x, y = fields[0], float(fields[1]), float(fields[2])
                feeds = [tuple(float(value) for value in point.split()) for point in fields[3:]]
            except (IndexError, ValueError):
                fail(f"{path}: unreadable line: {line.strip()}")
            if net not in ("VDD", "VSS") or not feeds or any(len(point) != 2 for point in feeds):
                fail(f"{path}: unreadable line: {line.strip()}")
            bumps.append({"net": net, "x": x, "y": y, "strap": feeds[0][0], "feeds": feeds})
    return bumps


def read_sources(path, pad):
    """Bumps recovered from the feed points: a bump's points lie along one strap under its pad, its y is their
    middle, and its x is midway between the VDD and VSS straps of its column."""
    with open(path) as file:
        text = file.read()
    if BEGIN not in text or END not in text:
        fail(f"{path} has no bump sites between the markers of flow/top_sources.tcl")
    block = text[text.index(BEGIN):text.index(END)]
    points = defaultdict(list)
    net = None
    for line in block.splitlines()[1:]:
        line = line.strip()
        header = re.fullmatch(r"sources\.(VDD|VSS) = \[", line)
        site = re.fullmatch(r'\["M9", ([0-9.]+), ([0-9.]+)\],', line)
        if header:
            net = header.group(1)
        elif site and net:
            points[net].append((float(site.group(1)), float(site.group(2))))
        elif line != "]":
            fail(f"{path}: unreadable line in the bump sites: {line}")
    if set(points) != {"VDD", "VSS"}:
        fail(f"{path}: bump sites for {sorted(points)}, where VDD and VSS were expected")

    straps = {net: sorted({x for x, y in points[net]}) for net in points}
    if len(straps["VDD"]) != len(straps["VSS"]):
        fail(f"{path}: {len(straps['VDD'])} VDD straps and {len(straps['VSS'])} VSS straps")
    centre = {}
    for vdd, vss in zip(straps["VDD"], straps["VSS"]):
        centre[("VDD", vdd)] = centre[("VSS", vss)] = (vdd + vss) / 2

    bumps = []
    for net, sites in points.items():
        by_strap = defaultdict(list)
        for x, y in sites:
            by_strap[x].append(y)
        for strap, ys in by_strap.items():
            ys.sort()
            groups = [[ys[0]]]
            for y in ys[1:]:
                if y - groups[-1][0] > pad:
                    groups.append([])
                groups[-1].append(y)
            for group in groups:
                bumps.append({"net": net, "x": centre[(net, strap)], "y": (group[0] + group[-1]) / 2,
                              "strap": strap, "feeds": [(strap, y) for y in group]})
    return bumps


def grid(values, name):
    """Distinct positions of a grid axis, with their one pitch."""
    positions = sorted({round(value, 2) for value in values})
    steps = {round(b - a, 2) for a, b in zip(positions, positions[1:])}
    if len(steps) > 1:
        fail(f"the bump {name} positions are not evenly spaced: steps {sorted(steps)}")
    return positions, steps.pop() if steps else 0.0


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


source, table_path, picture_path = sys.argv[1:4]
with open(SETTINGS) as file:
    settings = file.read()
pad = setting(settings, "bump_pad")
strap_width = setting(settings, "m9_strap_width")
if source.endswith(".tsv"):
    bumps = read_table(source)
    origin = f"{source}, the power grid stage's bump table"
else:
    bumps = read_sources(source, pad)
    origin = (f"{source}, the [power] sources that flow/top_sources.tcl wrote from the power grid stage's bump table: "
              "a bump's y is the middle of its feed points, its x midway between its column's VDD and VSS straps")

columns, column_pitch = grid([bump["x"] for bump in bumps], "x")
rows, row_pitch = grid([bump["y"] for bump in bumps], "y")
sites = {}
for bump in bumps:
    key = (round(bump["x"], 2), round(bump["y"], 2))
    if key in sites:
        fail(f"two bumps at {key[0]:.2f}, {key[1]:.2f} um")
    sites[key] = bump
if len(sites) != len(columns) * len(rows):
    fail(f"{len(sites)} bumps on a grid of {len(columns)} x {len(rows)}")
offsets = {round(y - bump["y"], 2) for bump in bumps for x, y in bump["feeds"]}
feeds = {len(bump["feeds"]) for bump in bumps}
if len(feeds) != 1:
    fail(f"bumps with {sorted(feeds)} feed points")
# The grid is centred on the die (flow/top_pdn.tcl), so the die's size follows from it.
die = (2 * columns[0] + columns[-1] - columns[0], 2 * rows[0] + rows[-1] - rows[0])
count = {net: sum(1 for bump in bumps if bump["net"] == net) for net in ("VDD", "VSS")}

comment = textwrap.wrap(f"Generated by flow/bump_map.py from {origin}. Do not edit: make bump-map writes it again, "
                        f"with {picture_path}.", 112, break_on_hyphens=False)
lines = [".. " + comment[0]] + ["   " + line for line in comment[1:]] + [""]
lines += rst_table(["Grid", "Columns (x)", "Rows (y)"], [
    ["bumps", len(columns), len(rows)],
    ["pitch", f"{column_pitch:.2f} um", f"{row_pitch:.2f} um"],
    ["first bump centre", f"{columns[0]:.2f} um", f"{rows[0]:.2f} um"],
    ["die, from the centred grid", f"{die[0]:.2f} um", f"{die[1]:.2f} um"]])
lines += ["", f"{len(bumps)} bumps, {count['VDD']} VDD and {count['VSS']} VSS, each a {pad:.0f} um pad over its net's "
          f"M9 strap, which it feeds at {feeds.pop()} points from {min(offsets):+.2f} to {max(offsets):+.2f} um of its "
          "centre along the strap. Coordinates are bump centres from the die's lower left corner, in um, north row "
          "first.", ""]
lines += rst_table(["y \\\\ x"] + [f"{x:.2f}" for x in columns],
                   [[f"{y:.2f}"] + [sites[(x, y)]["net"] for x in columns] for y in reversed(rows)])
lines += ["", "Each column's M9 straps under its pads, x of the strap centre (um):", ""]
lines += rst_table(["Column", "Bump x", "VDD strap", "VSS strap"], [
    [index, f"{x:.2f}"] + [f"{next(sites[(x, y)]['strap'] for y in rows if sites[(x, y)]['net'] == net):.3f}"
                           for net in ("VDD", "VSS")]
    for index, x in enumerate(columns)])
with open(table_path, "w") as file:
    file.write("\n".join(lines) + "\n")

# picture: die, the M9 straps under the pads, pads and their nets, in um
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bump_map")
colours = {"die": 0x404040, "VDD": 0xc0392b, "VSS": 0x2457a6, "text": 0x000000}
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, 1)}
top.shapes(layers["die"]).insert(db.DPath([db.DPoint(0, 0), db.DPoint(die[0], 0), db.DPoint(die[0], die[1]),
                                           db.DPoint(0, die[1]), db.DPoint(0, 0)], 0.8))
for strap, net in sorted({(bump["strap"], bump["net"]) for bump in bumps}):
    top.shapes(layers[net]).insert(db.DBox(strap - strap_width / 2, 0, strap + strap_width / 2, die[1]))
for (x, y), bump in sites.items():
    net = bump["net"]
    top.shapes(layers[net]).insert(db.DBox(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))
    top.shapes(layers["text"]).insert(db.DText(net, db.DTrans(db.DVector(x + pad / 2 + 2, y - 2)), 4.5, 0))
for x in columns:
    top.shapes(layers["text"]).insert(db.DText(f"{x:.2f}", db.DTrans(db.DVector(x - 7, -12)), 4.5, 0))
for y in rows:
    top.shapes(layers["text"]).insert(db.DText(f"{y:.2f}", db.DTrans(db.DVector(-30, y - 2)), 4.5, 0))
top.shapes(layers["text"]).insert(db.DText(
    f"Bump map of fagnano, die {die[0]:.2f} x {die[1]:.2f} um, {pad:.0f} um pads, bump centres in um; "
    f"from {source}", db.DTrans(db.DVector(0, die[1] + 8)), 5, 0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "4.5")
view.set_config("text-font", "1")
view.show_layout(layout, False)
for name, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name in ("VDD", "VSS") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(-40, -20, die[0] + 10, die[1] + 16))
view.save_image(picture_path, 2000, 640)
print(f"{table_path} and {picture_path}: {len(bumps)} bumps from {source}")
