#!/usr/bin/env python3

import argparse
import colorsys
import csv
import json
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from channels import TURNED
from design_data import InputError, read_def, read_lef

BINS = 12
IMAGE_WIDTH = 1200
DBU = 0.001


class NoData(Exception):
    pass


def signoff_items(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise NoData(f"no sign-off report at {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise NoData(f"the run in {folder} has no ir check")
    return check, {item["name"].split("/", 1)[1]: item for item in check.get("items", [])
                   if item["name"].startswith("drop/")}


def read_nodes(path):
    nodes = []
    with open(path) as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            try:
                nodes.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                              float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                raise NoData(f"{path}: unread row {row}") from None
    if not nodes:
        raise NoData(f"{path} holds no node")
    return nodes


def read_outline(folder, lefs):
    """The die and the boxes of the macros, from the layout that the sign-off run exported."""
    path = folder / "layout" / "final.def"
    try:
        masters = read_lef(lefs)
        layout = read_def(path, masters)
    except InputError as error:
        raise NoData(str(error)) from None
    macros = {}
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or not master.is_block():
            continue
        width, height = (master.height, master.width) if component.orient in TURNED else (master.width, master.height)
        macros[component.name] = (component.x, component.y, component.x + width, component.y + height)
    return layout.die, macros


def colour(index):
    # blue for the best bin, red for the worst
    red, green, blue = colorsys.hsv_to_rgb(0.66 * (1 - index / (BINS - 1)), 0.9, 0.95)
    return (int(255 * red) << 16) | (int(255 * green) << 8) | int(255 * blue)


def label(cell, layer, text, x, y, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, DBU, height / generator.dheight())
    cell.shapes(layer).insert(region.moved(round(x / DBU), round(y / DBU)))


def draw(level, net, nodes, outline_boxes, ground, caption, image):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(f"{level}_{net}")
    bins = [layout.layer(index + 1, 0) for index in range(BINS)]
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)

    low = min(node[3] for node in nodes)
    high = max(node[3] for node in nodes)
    span = (high - low) or 1e-9
    die, macros = outline_boxes
    x1, y1, x2, y2 = die
    width, height = x2 - x1, y2 - y1
    half = max(width, height) / 600

    # ground rises where it is worst, power falls; a macro's own node is drawn large to be seen
    for instance, x, y, volts in nodes:
        share = (volts - low) / span if ground else (high - volts) / span
        index = min(BINS - 1, int(share * BINS))
        size = half * 5 if instance in macros else half
        top.shapes(bins[index]).insert(db.DBox(x - size, y - size, x + size, y + size))
    top.shapes(outline).insert(db.DBox(x1, y1, x2, y2))
    for box in macros.values():
        top.shapes(outline).insert(db.DBox(*box))

    size = height / 40
    legend_x = x2 + width * 0.05
    for index in range(BINS):
        worst = index if ground else BINS - 1 - index
        bottom = y1 + index * height / BINS
        top.shapes(bins[worst]).insert(db.DBox(legend_x, bottom, legend_x + size, bottom + height / BINS * 0.9))
        volts = low + span * index / BINS
        label(top, text, f"{volts:.5f} V", legend_x + size * 1.5, bottom + size * 0.2, size * 0.8)
    label(top, text, f"{level} {net}: {len(nodes)} nodes, {low:.5f} to {high:.5f} V", x1, y2 + size * 0.6, size)
    label(top, text, caption[:110], x1, y1 - size * 1.8, size * 0.7)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        layer = properties.source_layer
        properties.dither_pattern = 0
        if 1 <= layer <= BINS:
            properties.fill_color = properties.frame_color = colour(layer - 1)
        elif layer == 100:
            properties.dither_pattern = 1
            properties.frame_color = 0x000000
            properties.width = 2
        else:
            properties.fill_color = properties.frame_color = 0x000000
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(str(image), IMAGE_WIDTH, max(200, int(IMAGE_WIDTH * box.height() / box.width())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    settings = parser.parse_args()

    try:
        check, items = signoff_items(settings.folder)
        files = sorted((settings.folder / "ir").glob("*.voltage.csv"))
        if not files:
            texts = "; ".join(f"{item['name']}: {item['text']}" for item in check.get("items", []))
            raise NoData(f"sign-off left no per-node data in {settings.folder / 'ir'} "
                         f"(ir {check.get('status')}: {texts})")
        outline_boxes = read_outline(settings.folder, settings.lef)
        settings.out.mkdir(parents=True, exist_ok=True)
        for path in files:
            net = path.name[:-len(".voltage.csv")]
            item = items.get(net)
            caption = f"sign-off drop/{net}: {item['status']}, {item['text']}" if item else \
                f"sign-off gave no verdict on {net}"
            image = settings.out / f"{settings.level}_{net}.png"
            nodes = read_nodes(path)
            draw(settings.level, net, nodes, outline_boxes, net in settings.ground, caption, image)
            print(f"ir maps: {image} from {path} ({len(nodes)} nodes); {caption}")
    except (NoData, OSError) as error:
        print(f"ir maps: {settings.level}: FAIL {error}; no map drawn")
        sys.exit(1)


if __name__ == "__main__":
    main()
