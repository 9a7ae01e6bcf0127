#!/usr/bin/env python3
"""Floorplan picture of tme."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MEMORY_MASTERS = {"fakeram_256x128", "fakeregfile_128x64"}
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")
MEMORY_NAME = re.compile(r"^u_bank(\d)\.u_(entry|key|meta)_ram(\d?)\.u_macro$")
SPARE_NAME = re.compile(r"^(spare_c\d+)_")
SPARE_INPUTS = {"A", "B", "A1", "A2", "B1", "B2", "D"}

# Pale yellow to dark red in steps of 10% density
DENSITY_COLORS = [
    0xffffe0, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
    0xfc4e2a, 0xe31a1c, 0xbd0026, 0x930026, 0x67001f,
]
MARGIN_COLOR = 0xe8e8e8
OUTLINE_COLOR = 0x303030
MEMORY_COLOR = 0x4a5568
SPARE_COLOR = 0x1f5fbf
USED_SPARE_COLOR = 0x2ca02c
MEMORY_TEXT_COLOR = 0xffffff
TEXT_COLOR = 0x202020

PIXELS_PER_UM = 4.0
LABEL_HEIGHT_UM = 3.2
LEGEND_HEIGHT_UM = 2.8
# A bin that is mostly memory or halo has too little room for a meaningful density, so it stays blank.
MIN_FREE_SHARE = 0.3


class PictureError(Exception):
    pass


# Read site and master sizes from the LEF files
def read_sizes(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise PictureError(f"no LEF files in {lef_dir}")
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return sizes


# Read units, die, rows and placed components from the DEF
def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_components:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", stripped)][:4]
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            statement = ""
    if units is None or die is None or not rows or not components:
        raise PictureError(f"{path} lacks units, die area, rows or placed components")
    return units, die, rows, components


# Take the core as the union of the rows
def core_box(rows, sizes, units):
    boxes = []
    for words in rows:
        site, x, y, count, step = words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])
        if site not in sizes:
            raise PictureError(f"site {site} has no size in the LEFs")
        boxes.append((x, y, x + count * step, y + round(sizes[site][1] * units)))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Find the clusters with a spare in use: a gate input or a flop's D on a net other than the cluster's ties
def used_clusters(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise PictureError(f"no NETS section in {path}")
    used = set()
    for statement in text[start:end].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            cluster = SPARE_NAME.match(inst)
            if cluster and pin in SPARE_INPUTS and not net.startswith(cluster.group(1) + "_tie"):
                used.add(cluster.group(1))
    return used


# Split the components into memories and standard cells, leaving out fill
def split_components(components, sizes, units):
    memories = []
    cells = []
    spares = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master in MEMORY_MASTERS:
            memories.append((name, box))
        elif not FILL_CELLS.match(master):
            cells.append(box)
            cluster = SPARE_NAME.match(name)
            if cluster:
                spares.setdefault(cluster.group(1), []).append(box)
    if missing:
        raise PictureError(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
    if len(memories) != 8:
        raise PictureError(f"expected 8 memories, found {len(memories)}")
    return sorted(memories), cells, spares


# Add the area of each box to the bins that it overlaps
def spread(boxes, core, step):
    columns = (core[2] - core[0] + step - 1) // step
    lines = (core[3] - core[1] + step - 1) // step
    grid = [[0] * columns for _ in range(lines)]
    for lx, ly, ux, uy in boxes:
        for line in range(max(0, (ly - core[1]) // step), min(lines, (uy - core[1] - 1) // step + 1)):
            bin_ly = core[1] + line * step
            overlap_y = min(uy, bin_ly + step) - max(ly, bin_ly)
            for column in range(max(0, (lx - core[0]) // step), min(columns, (ux - core[0] - 1) // step + 1)):
                bin_lx = core[0] + column * step
                overlap_x = min(ux, bin_lx + step) - max(lx, bin_lx)
                if overlap_x > 0 and overlap_y > 0:
                    grid[line][column] += overlap_x * overlap_y
    return grid


# Give the short label of a memory, such as "bank0 key1"
def memory_label(name):
    match = MEMORY_NAME.match(name)
    if not match:
        return name
    bank, kind, index = match.groups()
    return f"bank{bank} {kind}{index}"


# Turn text into polygons with capitals of the given height, centred or left-aligned at a point
def text_shapes(text, height_um, dbu, x, y, anchor="center", rotate=False):
    generator = db.TextGenerator.default_generator()
    magnification = height_um / (generator.height() * generator.dbu() * 7 / 8)
    region = generator.text(text, dbu, magnification)
    if rotate:
        region = region.transformed(db.Trans(db.Trans.R90))
    box = region.bbox()
    dx = x - box.center().x if anchor == "center" else x - box.left
    return region.moved(dx, y - box.center().y)


class Picture:
    def __init__(self, units):
        self.units = units
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("tme_floorplan")
        self.layers = {}

    def um(self, value):
        return round(value * self.units)

    def add(self, name, shape):
        if name not in self.layers:
            number = len(self.layers) + 1
            self.layers[name] = (self.layout.layer(number, 0, name), number)
        self.top.shapes(self.layers[name][0]).insert(shape)

    def text(self, name, text, height_um, x, y, **options):
        self.add(name, text_shapes(text, height_um, self.layout.dbu, x, y, **options))

    # Render the layers in the given order, filled or as outlines
    def save(self, path, target, styles):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for name, fill, frame, width in styles:
            if name not in self.layers:
                continue
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layers[name][1]}/0@{index + 1}"
            node.dither_pattern = 1 if fill is None else 0
            node.fill_color = fill if fill is not None else 0
            node.frame_color = frame if frame is not None else fill
            node.width = width
            view.insert_layer(view.end_layers(), node)

        width = round(target.width() * self.layout.dbu * PIXELS_PER_UM)
        height = round(target.height() * self.layout.dbu * PIXELS_PER_UM)
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        if os.path.exists(path):
            os.remove(path)
        view.save_image_with_options(path, width, height, 0, 2, 0, target.to_dtype(self.layout.dbu), False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PictureError(f"no picture was written to {path}")
        return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the technology, cell and memory LEFs")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--bin", type=float, default=2.16, help="side of a density bin in um")
    parser.add_argument("--halo", type=float, default=1.0, help="placement halo around each memory in um")
    args = parser.parse_args()

    # Read the layout
    sizes = read_sizes(args.lef_dir)
    units, die, rows, components = read_def(args.def_file)
    core = core_box(rows, sizes, units)
    memories, cells, spares = split_components(components, sizes, units)
    print(f"floorplan_picture: {args.def_file}: {len(memories)} memories, {len(cells)} standard cells", flush=True)

    # Bin the cell area against the room that memories and halos leave
    picture = Picture(units)
    step = picture.um(args.bin)
    halo = picture.um(args.halo)
    used = spread(cells, core, step)
    blocked = spread([(lx - halo, ly - halo, ux + halo, uy + halo) for _, (lx, ly, ux, uy) in memories], core, step)

    # Draw the margin, the core and the density bins
    die_box = db.Box(*die)
    picture.add("margin", db.Region(die_box) - db.Region(db.Box(*core)))
    picture.add("core", db.Box(*core))
    peak = 0.0
    for line, row in enumerate(used):
        for column, area in enumerate(row):
            lx = core[0] + column * step
            ly = core[1] + line * step
            box = db.Box(lx, ly, min(lx + step, core[2]), min(ly + step, core[3]))
            free = box.area() - blocked[line][column]
            if free < MIN_FREE_SHARE * box.area():
                continue
            density = min(area / free, 1.0)
            peak = max(peak, density)
            picture.add(f"density{min(int(density * 10), 9)}", box)
    print(f"floorplan_picture: {len(used[0])} x {len(used)} bins of {args.bin} um, highest density {100 * peak:.0f}%",
          flush=True)

    # Draw the memories with their short names
    for name, box in memories:
        shape = db.Box(*box)
        picture.add("memory", shape)
        picture.text("memory_text", memory_label(name), LABEL_HEIGHT_UM, shape.center().x, shape.center().y,
                     rotate=True)

    # Mark each spare cluster with a square at its centre, too small to see at its own size
    in_use = used_clusters(args.def_file)
    mark = picture.um(1.5)
    for cluster, boxes in spares.items():
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) // 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) // 2
        picture.add("used_spare" if cluster in in_use else "spare", db.Box(x - mark, y - mark, x + mark, y + mark))
    print(f"floorplan_picture: {len(spares)} spare clusters marked, {len(in_use)} with a spare in use", flush=True)

    # Mark the channel between the two east memories of the north group
    top_edge = max(box[3] for _, box in memories)
    north = sorted((box for _, box in memories if box[3] == top_edge), key=lambda box: box[0])
    west, east = north[-2], north[-1]
    picture.text("text", f"{(east[0] - west[2]) / units:.1f} um channel", LEGEND_HEIGHT_UM,
                 (west[2] + east[0]) // 2, (west[1] + 3 * west[3]) // 4, rotate=True)

    # Draw the legend beside the die: density scale, memory key and a 20 um bar
    legend_x = die[2] + picture.um(8)
    text_x = legend_x + picture.um(7)
    key_width = picture.um(5)
    band_height = picture.um(7)
    scale_top = die[3] - picture.um(12)
    scale_bottom = scale_top - 10 * band_height
    picture.text("text", "cell density", LEGEND_HEIGHT_UM, legend_x, scale_top + picture.um(6), anchor="left")
    for band in range(10):
        picture.add(f"density{band}", db.Box(legend_x, scale_bottom + band * band_height,
                                             legend_x + key_width, scale_bottom + (band + 1) * band_height))
    picture.add("frame", db.Box(legend_x, scale_bottom, legend_x + key_width, scale_top))
    for percent in (0, 50, 100):
        picture.text("text", f"{percent}%", LEGEND_HEIGHT_UM, text_x,
                     scale_bottom + 10 * band_height * percent // 100, anchor="left")

    key_y = scale_bottom - picture.um(12)
    picture.add("memory", db.Box(legend_x, key_y - key_width // 2, legend_x + key_width, key_y + key_width // 2))
    picture.text("text", "SRAM", LEGEND_HEIGHT_UM, text_x, key_y, anchor="left")

    spare_y = key_y - picture.um(10)
    picture.add("spare", db.Box(legend_x + key_width // 2 - mark, spare_y - mark,
                                legend_x + key_width // 2 + mark, spare_y + mark))
    picture.text("text", "spares", LEGEND_HEIGHT_UM, text_x, spare_y, anchor="left")
    used_y = spare_y - picture.um(7)
    picture.add("used_spare", db.Box(legend_x + key_width // 2 - mark, used_y - mark,
                                     legend_x + key_width // 2 + mark, used_y + mark))
    picture.text("text", "spares in use", LEGEND_HEIGHT_UM, text_x, used_y, anchor="left")

    bar_y = used_y - picture.um(14)
    picture.add("text", db.Box(legend_x, bar_y, legend_x + picture.um(20), bar_y + picture.um(1)))
    picture.text("text", "20 um", LEGEND_HEIGHT_UM, legend_x, bar_y - picture.um(4), anchor="left")
    picture.add("die", die_box)

    # Render, bins first and outlines last
    styles = [("margin", MARGIN_COLOR, None, 0), ("core", DENSITY_COLORS[0], None, 0)]
    styles += [(f"density{band}", color, None, 0) for band, color in enumerate(DENSITY_COLORS)]
    styles += [
        ("memory", MEMORY_COLOR, OUTLINE_COLOR, 1),
        ("memory_text", MEMORY_TEXT_COLOR, None, 0),
        ("spare", SPARE_COLOR, None, 0),
        ("used_spare", USED_SPARE_COLOR, None, 0),
        ("text", TEXT_COLOR, None, 0),
        ("frame", None, OUTLINE_COLOR, 1),
        ("die", None, OUTLINE_COLOR, 2),
    ]
    margin = picture.um(5)
    target = db.Box(die[0] - margin, die[1] - margin, legend_x + picture.um(46), die[3] + margin)
    width, height = picture.save(args.png, target, styles)
    print(f"floorplan_picture: wrote {args.png}, {width} x {height} px", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError) as error:
        print(f"floorplan_picture: FAIL {error}", file=sys.stderr)
        sys.exit(1)
