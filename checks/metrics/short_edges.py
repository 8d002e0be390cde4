import argparse
import sys
from types import SimpleNamespace

import klayout.db as db

from design_data import InputError
from results import report

# spacing rules of the kit's deck that depend on the length of the shorter
# edge: (rule, layer, GDS layer, shorter edge from, shorter edge below, space) in nm
RULES = [
    ("M8.S.2", "M8", 80, 0, 80, 43),
    ("M8.S.4", "M8", 80, 60, 80, 60),
    ("M8.S.5", "M8", 80, 80, 120, 80),
    ("M9.S.2", "M9", 90, 0, 80, 43),
    ("M9.S.4", "M9", 90, 60, 80, 60),
    ("M9.S.5", "M9", 90, 80, 120, 80),
]
LONG_EDGE_NM = 80


def layer_region(layout, layer):
    index = layout.find_layer(layer, 0)
    region = db.Region()
    if index is not None:
        region.insert(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


def breaks(rule, first, second, dbu):
    name, _, _, low, high, _ = rule
    lengths = sorted([first.length() * dbu * 1000, second.length() * dbu * 1000])
    if name.endswith(".S.2"):
        return lengths[0] < high and lengths[1] >= LONG_EDGE_NM
    return any(low <= length < high for length in lengths)


def measure(settings):
    layout = db.Layout()
    try:
        layout.read(settings.gds)
    except RuntimeError as error:
        raise InputError(f"{settings.gds}: {error}")
    if layout.top_cell() is None:
        raise InputError(f"{settings.gds}: no top cell")
    dbu = layout.dbu
    figures, faults = [], []
    regions = {}
    for rule in RULES:
        name, layer, number, _, _, space = rule
        if layer not in regions:
            regions[layer] = layer_region(layout, number)
            edges = regions[layer].edges()
            figures.append(f"{layer}: {regions[layer].count()} merged shapes, {edges.count()} edges")
            if layer in settings.require and regions[layer].is_empty():
                faults.append(f"{layer}: no shapes on GDS layer {number}/0")
        pairs = regions[layer].space_check(int(round(space / 1000 / dbu)), True, db.Metrics.Projection)
        found = [pair for pair in pairs.each() if breaks(rule, pair.first, pair.second, dbu)]
        figures.append(f"{name}: {pairs.count()} pairs of edges closer than {space} nm, {len(found)} at the edge lengths of the rule")
        for pair in found:
            box = pair.bbox()
            gap = pair.distance() * dbu * 1000
            lengths = " and ".join(f"{edge.length() * dbu * 1000:.0f}" for edge in (pair.first, pair.second))
            faults.append(f"{name} gap of {gap:.0f} nm, under {space} nm, between edges of {lengths} nm "
                          f"at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um")
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description="spacing at short M8 and M9 edges over the whole layout")
    parser.add_argument("gds")
    parser.add_argument("--require", nargs="*", default=[], help="layers that must hold shapes")
    parser.add_argument("--result")
    arguments = parser.parse_args()
    settings = SimpleNamespace(gds=arguments.gds, require=arguments.require, result=arguments.result)
    return report("short edges", arguments.gds, measure, settings)


if __name__ == "__main__":
    sys.exit(main())
