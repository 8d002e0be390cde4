#!/usr/bin/env python3

import argparse
import csv
import json
import sys

# vertical tracks (offset, pitch) of the pin layers, as the platform lays them
TRACKS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}
WIDTHS = {"M3": 0.018, "M5": 0.024, "M7": 0.032}


def read_order(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(rows))


def spread(pins, start, end, layers, places, gap_after=None):
    # pins alternate between the layers, so that neighbours on one layer stand
    # two pitches apart
    if not pins:
        return
    groups = [pins[0]["group"]]
    for pin in pins[1:]:
        if pin["group"] != groups[-1]:
            groups.append(pin["group"])
    gap = gap_after if gap_after is not None else 0.0
    usable = end - start - gap * (len(groups) - 1)
    pitch = usable / max(len(pins) - 1, 1)
    x = start
    previous = pins[0]["group"]
    for index, pin in enumerate(pins):
        if pin["group"] != previous:
            x += gap
            previous = pin["group"]
        layer = layers[index % len(layers)]
        offset, track = TRACKS[layer]
        snapped = offset + round((x - offset) / track) * track
        places.append((pin["pin"], layer, snapped, pitch))
        x += pitch


def slice_places(order, plan, settings):
    places = []
    spread(order, settings.edge_margin, plan["width"] - settings.edge_margin, settings.layers, places,
           gap_after=settings.group_gap)
    return places


def top_places(order, plan, settings):
    places = []
    middle = plan["width"] / 2
    central = [pin for pin in order if pin["group"] in ("doorbell", "control")]
    half_central = len(central) * settings.central_pitch / 2
    spread(central, middle - half_central, middle + half_central, settings.layers, places,
           gap_after=settings.group_gap)
    slice_width = plan["slice_width"]
    for index, x in enumerate(plan["slice_x"]):
        members = [pin for pin in order if pin["group"] in (f"frag{index}", f"rdo{index}")]
        start = x + settings.edge_margin
        end = x + slice_width - settings.edge_margin
        if index == 1:
            end = min(end, middle - half_central - settings.group_gap)
        if index == 2:
            start = max(start, middle + half_central + settings.group_gap)
        spread(members, start, end, settings.layers, places, gap_after=settings.group_gap)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("order")
    parser.add_argument("plan")
    parser.add_argument("output")
    parser.add_argument("--layers", nargs="+", default=["M5", "M3"])
    parser.add_argument("--edge-margin", type=float, default=1.0)
    parser.add_argument("--group-gap", type=float, default=1.0)
    parser.add_argument("--central-pitch", type=float, default=0.2)
    parser.add_argument("--length", type=float, default=0.2)
    settings = parser.parse_args()

    order = read_order(settings.order)
    with open(settings.plan) as handle:
        plan = json.load(handle)
    places = slice_places(order, plan, settings) if settings.level == "tss_slice" else top_places(order, plan, settings)
    if len(places) != len(order):
        sys.exit(f"{len(order) - len(places)} pins got no place")

    by_layer = {}
    for pin, layer, x, pitch in places:
        by_layer.setdefault(layer, []).append((x, pin))
    for layer, pins in by_layer.items():
        pins.sort()
        for (left, first), (right, second) in zip(pins, pins[1:]):
            if right - left < 2 * TRACKS[layer][1]:
                sys.exit(f"{first} and {second} on {layer} are {right - left:.3f} um apart")
    smallest = min(pitch for _, _, _, pitch in places)

    with open(settings.output, "w") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "layer", "x", "y", "width", "length"])
        for pin, layer, x, _ in places:
            writer.writerow([pin, layer, f"{x:.3f}", f"{settings.length / 2:.3f}", WIDTHS[layer], settings.length])
    print(f"pins: {len(places)} on the south edge, pitch {smallest:.3f} um or more")


if __name__ == "__main__":
    main()
