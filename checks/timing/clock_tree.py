#!/usr/bin/env python3

import argparse
import sys

from results import SessionError, number, read_session, read_table, session_files, write_result

SHOWN = 5


def latency_figures(rows):
    values = [(float(row["early_ps"]) + float(row["late_ps"])) / 2 for row in rows]
    if not values:
        return None
    return min(values), sum(values) / len(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    misses = []
    all_over = []
    table = []
    groups_seen = []
    header = None
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode} {corner}"
            prefix = session_files(args.results, mode, corner)
            try:
                summary, input_faults = read_session(args.results, mode, corner)
                sinks = read_table(prefix + ".sinks.tsv")
                limits = read_table(prefix + ".limits.tsv")
                tree_pins = int(number(summary, "tree_pins"))
                sdc_limits = int(number(summary, "sdc_clock_path_limits"))
            except SessionError as error:
                faults.append(f"{name}: clock session: {error}")
                continue
            header = header or summary
            faults += [f"{name}: {fault}" for fault in input_faults]

            spares = [row for row in sinks if row["kind"] == "spare"]
            sinks = [row for row in sinks if row["kind"] != "spare"]
            clocked = [row for row in sinks if row["late_ps"] != "none"]
            unclocked = [row for row in sinks if row["late_ps"] == "none"]
            if unclocked:
                faults.append(f"{name}: {len(unclocked)} clock pins see no clock, such as {unclocked[0]['pin']}")
            registers = [row for row in clocked if row["kind"] == "register"]
            memories = [row for row in clocked if row["kind"] == "memory"]
            if not registers:
                faults.append(f"{name}: no clocked register")
                continue
            groups = sorted({row["group"] for row in registers}, key=lambda group: (group != "top", group))
            for group in groups:
                if group not in groups_seen:
                    groups_seen.append(group)
            by_group = {group: latency_figures([row for row in registers if row["group"] == group])
                        for group in groups}
            overall = latency_figures(registers)
            slices = [row for row in registers if row["group"] != "top"]
            top = [row for row in registers if row["group"] == "top"]
            offset = None
            if slices and top:
                offset = latency_figures(slices)[1] - latency_figures(top)[1]

            checked = [row for row in limits if row["slack_ps"] != "none"]
            for row in limits:
                if row["slack_ps"] == "none":
                    faults.append(f"{name}: no slew limit read on clock net {row['net']}")
            # a net that crosses into a slice is checked whole from either side, so pins count once
            over = {}
            for row in sorted(checked, key=lambda row: float(row["slack_ps"])):
                if float(row["slack_ps"]) < 0 and row["pin"] not in over:
                    over[row["pin"]] = row
            over = list(over.values())
            over_lines = [f"{name} clock slew {row['slew_ps']} ps over {row['limit_ps']} ps "
                          f"at {row['pin']} (net {row['net']})" for row in over]
            all_over += over_lines
            misses += over_lines[:SHOWN]
            if len(over) > SHOWN:
                misses.append(f"{name} clock slew over the limit at {len(over) - SHOWN} more pins")
            tightest = min(checked, key=lambda row: float(row["slack_ps"])) if checked else None

            table.append({
                "mode": mode, "corner": corner, "clocks": summary.get("clocks", "?"),
                "registers": len(registers), "memories": len(memories),
                "latency": overall, "skew": overall[2] - overall[0], "offset": offset,
                "groups": by_group,
                "memory_latency": latency_figures(memories),
                "path_setup": summary.get(f"path_skew_setup_{summary.get('clocks', '')}", "-"),
                "path_hold": summary.get(f"path_skew_hold_{summary.get('clocks', '')}", "-"),
                "tree_pins": tree_pins, "nets": len(limits), "over": len(over), "tightest": tightest,
                "sdc_limits": sdc_limits, "spares": len(spares),
            })

    lines = []
    if header:
        lines.append(f"clock tree of {header['design']} with {header['slices']} slice copies, "
                     "latency midway between early and late arrival")
        lines.append("skew and insertion delay: the requirements and the architecture set no target, "
                     "so they are reported without a bar")
    lines.append(f"{'mode':>12} {'corner':>6} {'clock':>9} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} "
                 f"{'skew':>7} {'offset':>7} {'path_setup':>10} {'path_hold':>9} {'memories':>15}")
    for row in table:
        low, mean, high = row["latency"]
        memory = row["memory_latency"]
        memory_text = f"{memory[0]:.1f}-{memory[2]:.1f}" if memory else "-"
        offset = "-" if row["offset"] is None else f"{row['offset']:.1f}"
        lines.append(f"{row['mode']:>12} {row['corner']:>6} {row['clocks']:>9} {row['registers']:>9} "
                     f"{low:7.1f} {mean:7.1f} {high:7.1f} {row['skew']:7.1f} {offset:>7} "
                     f"{row['path_setup']:>10} {row['path_hold']:>9} {memory_text:>15}")
    if any(len(row["groups"]) > 1 for row in table):
        lines.append("latency by level (min / mean / max ps):")
        for row in table:
            parts = [f"{group} {figures[0]:.1f}/{figures[1]:.1f}/{figures[2]:.1f}"
                     for group, figures in row["groups"].items()]
            lines.append(f"  {row['mode']} {row['corner']}: " + ", ".join(parts))
    lines.append("clock-path slew:")
    for row in table:
        limit_source = (f"{row['sdc_limits']} set_max_transition -clock_path in the constraints"
                        if row["sdc_limits"] else "no clock-path limit in the constraints, Liberty max_transition")
        tightest = row["tightest"]
        worst = (f"least slack {tightest['slack_ps']} ps at {tightest['pin']} "
                 f"({tightest['slew_ps']} against {tightest['limit_ps']} ps)") if tightest else "no check"
        lines.append(f"  {row['mode']} {row['corner']}: {row['tree_pins']} pins on {row['nets']} nets, "
                     f"{row['over']} over the limit, {worst}; {limit_source}")
    if table:
        lines.append(f"spare flops with the clock pin tied off, left out as sinks: "
                     f"{', '.join(str(row['spares']) for row in table)} (per session)")
    lines += [f"miss: {miss}" for miss in misses]
    lines += [f"fault: {fault}" for fault in faults]
    verdict = "PASS" if not misses and not faults and table else "FAIL"
    lines.append(f"clock tree: {verdict} ({len(table)} sessions, {len(misses)} misses, {len(faults)} faults)")
    write_result(args.results, "over.txt", all_over, show=False)
    write_result(args.results, "result.txt", lines)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
