#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# macro origins on a multiple of both the row height and the M4 pitch, so that
# the macros' left-edge pins land on M4 tracks in either orientation
MACRO_Y_GRID = 2.16
MACRO_X_GRID = 0.432


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def standard_cell_area(figures, repair_margin, say):
    logic = figures["std_area"]
    scan = figures["scan_area_delta"]
    taps = figures["tap_area_per_um2"]
    grown = (logic + scan) * (1 + repair_margin)
    say(f"standard cells after synthesis        {logic:10.1f} um2")
    say(f"scan flops ({figures['scan_flops']} swapped)            {scan:10.1f} um2")
    say(f"repair and buffering margin ({repair_margin:.0%})     {grown - logic - scan:10.1f} um2")
    return grown, taps


def slice_plan(figures, settings, say):
    utilization = settings.utilization / 100
    macros = figures["macros"]
    if len(macros) != 8:
        sys.exit(f"expected 8 staging macros, found {len(macros)}")
    macro_width = macros[0]["width"]
    macro_height = macros[0]["height"]
    macro_area = sum(macro["width"] * macro["height"] for macro in macros)

    cells, tap_density = standard_cell_area(figures, settings.repair_margin, say)
    say(f"macros (8 x {macro_width} x {macro_height})           {macro_area:10.1f} um2")
    # taps grow with the core itself: solve core = (cells + macros + taps * core) / utilization
    core_area = (cells + macro_area) / (utilization - tap_density)
    say(f"tap cells ({tap_density * 1e4:.1f} um2 per 100 um x 100 um)    {tap_density * core_area:10.1f} um2")
    say(f"core area at {settings.utilization:.0f}% utilization        {core_area:10.1f} um2")

    width = math.sqrt(core_area / settings.aspect)
    width = snap_up(width, MACRO_X_GRID)
    height = snap_up(core_area / width, MACRO_Y_GRID)
    say(f"core {width:.3f} x {height:.3f} um (aspect {height / width:.2f}, short edge south)")

    # two rows of four columns at the north edge; the west column of each half is
    # mirrored so that both macros of a half face one channel
    back_gap = settings.back_gap
    channel = (width - 4 * macro_width - back_gap) / 2
    if channel < settings.min_channel:
        sys.exit(f"macro channel {channel:.2f} um is below {settings.min_channel} um: raise the core width")
    say(f"macro channels {channel:.2f} um, macros back to back {back_gap:.2f} um apart")

    column_x = [
        0.0,
        snap_down(macro_width + channel, MACRO_X_GRID),
        snap_up(width - macro_width - channel - macro_width, MACRO_X_GRID),
        width - macro_width,
    ]
    column_x[3] = snap_down(column_x[3], SITE_WIDTH)
    north_y = snap_down(height - macro_height, MACRO_Y_GRID)
    south_y = snap_down(north_y - macro_height, MACRO_Y_GRID)
    if south_y + macro_height > north_y:
        south_y -= MACRO_Y_GRID
    say(f"macro rows at y = {south_y:.2f} and {north_y:.2f} um; logic below y = {south_y:.2f} um")

    # the low halves of two banks face each other at the same height, so the
    # first read mux stage in the channel sees both bits side by side
    places = []
    for bank in range(4):
        west = bank in (0, 1)
        column = (0 if bank % 2 == 0 else 1) if west else (2 if bank % 2 == 0 else 3)
        orientation = "MY" if column in (0, 2) else "R0"
        for half, y in (("lo", south_y), ("hi", north_y)):
            places.append({
                "pattern": f"u_bank{bank}.u_sram_{half}.u_macro",
                "x": round(column_x[column], 4),
                "y": round(y, 4),
                "orientation": orientation,
            })

    # the ingress, rotator, combiner and read-out keep to the south strip next
    # to the pins; the read-out's channel registers and the banks stay open to
    # the channels. A region is closed to every cell outside it, so the strip
    # takes all of them or the channels would fill with what it leaves out.
    halo = settings.halo
    strip_height = south_y - halo
    area = figures["module_area"]
    patterns = ["u_ingress.*", "u_rotate.*", "u_combine.*", "u_readout.*"]
    for pattern in patterns:
        if pattern not in area:
            sys.exit(f"no area given for {pattern}: add it to the level's region patterns")
    strip_area = sum(area[pattern] for pattern in patterns)
    say(f"ingress, rotator, combiner and read-out {strip_area:.1f} um2 in the {width:.2f} x {strip_height:.2f} um "
        f"south strip ({100 * strip_area / (width * strip_height):.0f}%)")
    channel_registers = ["!u_readout.west_*", "!u_readout.east_*", "!u_readout.u_west_gate.*", "!u_readout.u_east_gate.*"]
    regions = [{"name": "south", "box": [0.0, 0.0, width, strip_height], "patterns": patterns + channel_registers}]
    return {"width": width, "height": height, "macros": places, "regions": regions,
            "halo": halo, "channel": channel}


def top_plan(figures, settings, say):
    utilization = settings.utilization / 100
    blocks = [macro for macro in figures["macros"] if macro["master"] == "tss_slice"]
    memories = [macro for macro in figures["macros"] if macro["master"] != "tss_slice"]
    if len(blocks) != 4 or len(memories) != 2:
        sys.exit(f"expected 4 slices and 2 descriptor macros, found {len(blocks)} and {len(memories)}")
    slice_width = blocks[0]["width"]
    slice_height = blocks[0]["height"]
    memory_width = memories[0]["width"]
    memory_height = memories[0]["height"]
    halo = settings.halo

    cells, tap_density = standard_cell_area(figures, settings.repair_margin, say)
    memory_area = sum(memory["width"] * memory["height"] for memory in memories)
    spine_area = (cells + memory_area) / (utilization - tap_density)
    say(f"descriptor macros (2 x {memory_width} x {memory_height})   {memory_area:10.1f} um2")
    say(f"spine area for logic and macros at {settings.utilization:.0f}%  {spine_area:10.1f} um2")

    channel = settings.slice_channel
    width = snap_up(4 * slice_width + 3 * channel + 2 * settings.edge_margin, MACRO_X_GRID)
    area = figures["module_area"]
    central_patterns = ["u_scoreboard.*", "u_release.*", "u_doorbell.*", "u_desc.*"]
    port_patterns = [f"u_port{index}.*" for index in range(4)]
    for pattern in central_patterns + port_patterns:
        if pattern not in area:
            sys.exit(f"no area given for {pattern}: add it to the level's region patterns")

    # each slice's port logic lies in a strip along the south edge below its
    # slice, between the slice's buses and its pins; the central logic and the
    # descriptor macros stand above the strip, so no bus has to pass a macro
    port_height = snap_up(max(area[pattern] for pattern in port_patterns)
                          / (settings.region_density * slice_width), MACRO_Y_GRID)
    spine = max(settings.spine, spine_area / width, port_height + memory_height + 3 * halo)
    spine = snap_up(spine, MACRO_Y_GRID)
    height = snap_up(spine + slice_height + settings.top_margin, MACRO_Y_GRID)
    slice_y = snap_down(height - settings.top_margin - slice_height, MACRO_Y_GRID)
    spine = slice_y
    say(f"slices {slice_width:.3f} x {slice_height:.3f} um in a row, channels {channel:.2f} um")
    say(f"spine {spine:.2f} um with port strips {port_height:.2f} um high; "
        f"core {width:.3f} x {height:.3f} um (aspect {width / height:.2f})")

    places = []
    slice_x = []
    for index in range(4):
        x = snap_down(settings.edge_margin + index * (slice_width + channel), MACRO_X_GRID)
        slice_x.append(x)
        places.append({"pattern": f"u_slice{index}", "x": x, "y": slice_y, "orientation": "R0"})

    # scoreboard, release and doorbell logic in the middle, between slices 1
    # and 2, with a descriptor macro on each side, pins toward them
    central_bottom = port_height + halo
    central_top = spine - halo - settings.clamp_strip - (halo if settings.clamp_strip > 0 else 0)
    central_area = sum(area[pattern] for pattern in central_patterns)
    central_width = snap_up(max(settings.central_width,
                                central_area / (settings.central_density * (central_top - central_bottom))),
                            MACRO_X_GRID)
    middle = width / 2
    central = [snap_down(middle - central_width / 2, MACRO_X_GRID), central_bottom,
               snap_up(middle + central_width / 2, MACRO_X_GRID), central_top]
    memory_y = snap_up(central_bottom + halo, MACRO_Y_GRID)
    west_memory = snap_down(central[0] - halo - memory_width, MACRO_X_GRID)
    east_memory = snap_up(central[2] + halo, MACRO_X_GRID)
    places.append({"pattern": "u_desc.g_macro[0].u_sram.u_macro", "x": west_memory, "y": memory_y, "orientation": "MY"})
    places.append({"pattern": "u_desc.g_macro[1].u_sram.u_macro", "x": east_memory, "y": memory_y, "orientation": "R0"})
    say(f"central logic {central_area:.1f} um2 in {central[2] - central[0]:.2f} x {central_top - central_bottom:.2f} um, "
        f"descriptor macros at x = {west_memory:.2f} and {east_memory:.2f} um")

    # the switched slices' clamps stand in a strip just below their pins, so
    # that nothing on VDD lies between a slice output and its clamp
    regions = []
    if settings.clamp_strip > 0:
        for index in settings.switched_slices:
            box = [slice_x[index], snap_down(spine - halo - settings.clamp_strip, ROW_HEIGHT),
                   slice_x[index] + slice_width, snap_down(spine - halo, ROW_HEIGHT)]
            regions.append({"name": f"clamp{index}", "box": box, "patterns": [f"u_port{index}.g_clamp.*"]})
        say(f"clamp strips {settings.clamp_strip:.2f} um high below slices "
            f"{', '.join(str(index) for index in settings.switched_slices)}")
    regions.append({"name": "central", "box": central, "patterns": central_patterns})
    for index in range(4):
        box = [slice_x[index], 0.0, slice_x[index] + slice_width, port_height]
        regions.append({"name": f"port{index}", "box": box, "patterns": [f"u_port{index}.*"]})
        say(f"port {index} logic {area[port_patterns[index]]:.1f} um2 below its slice")
    return {"width": width, "height": height, "macros": places, "regions": regions, "halo": halo,
            "spine": spine, "slice_x": slice_x, "slice_width": slice_width, "slice_y": slice_y}


def tcl_list(values):
    return "{" + " ".join(str(round(value, 4)) if isinstance(value, float) else str(value) for value in values) + "}"


def write_tcl(plan, path):
    with open(path, "w") as handle:
        handle.write(f"set core_width {plan['width']:.4f}\n")
        handle.write(f"set core_height {plan['height']:.4f}\n")
        handle.write(f"set pin_inset {plan['pin_inset']:.4f}\n")
        handle.write(f"set die_width {plan['width']:.4f}\n")
        handle.write(f"set die_height {plan['height'] + plan['pin_inset']:.4f}\n")
        handle.write(f"set macro_halo {plan['halo']}\n")
        handle.write("set macro_places {\n")
        for macro in plan["macros"]:
            handle.write(f"  {{{macro['pattern']} {macro['x']:.4f} {macro['y']:.4f} {macro['orientation']}}}\n")
        handle.write("}\n")
        handle.write("set placement_regions {\n")
        for region in plan["regions"]:
            handle.write(f"  {{{region['name']} {tcl_list(region['box'])} {tcl_list(region['patterns'])}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tss_slice", "tss_top"])
    parser.add_argument("figures")
    parser.add_argument("tcl")
    parser.add_argument("--json")
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--repair-margin", type=float, default=0.06)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--back-gap", type=float, default=4.32)
    parser.add_argument("--min-channel", type=float, default=18.0)
    parser.add_argument("--region-density", type=float, default=0.4)
    parser.add_argument("--clamp-strip", type=float, default=0.0)
    parser.add_argument("--switched-slices", type=int, nargs="*", default=[2, 3])
    # the wakeup loop runs across the central logic, so it is packed closer
    parser.add_argument("--central-density", type=float, default=0.6)
    parser.add_argument("--slice-channel", type=float, default=8.0)
    parser.add_argument("--edge-margin", type=float, default=8.0)
    parser.add_argument("--spine", type=float, default=52.0)
    parser.add_argument("--top-margin", type=float, default=1.08)
    parser.add_argument("--central-width", type=float, default=40.0)
    # rows start this far above the south edge, so that the grid's straps end
    # short of the signal pins there
    parser.add_argument("--pin-inset", type=float, default=2.16)
    settings = parser.parse_args()

    with open(settings.figures) as handle:
        figures = json.load(handle)
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    plan = slice_plan(figures, settings, say) if settings.level == "tss_slice" else top_plan(figures, settings, say)
    plan["pin_inset"] = settings.pin_inset
    plan["derivation"] = lines
    write_tcl(plan, settings.tcl)
    if settings.json:
        with open(settings.json, "w") as handle:
            json.dump(plan, handle, indent=1)


if __name__ == "__main__":
    main()
