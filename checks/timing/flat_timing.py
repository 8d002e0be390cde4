#!/usr/bin/env python3

import argparse
import os
import sys

from results import SessionError, number, read_session, read_table, session_files, write_result


def worst_crossing(rows, check):
    chosen = [row for row in rows if row["check"] == check]
    return min(chosen, key=lambda row: float(row["slack_ps"])) if chosen else None


def crossing_text(row):
    if row is None:
        return "none"
    return f"{float(row['slack_ps']):.1f} ps {row['start']} -> {row['end']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    misses = []
    table = []
    crossings = []
    header = None
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode} {corner}"
            try:
                summary, input_faults = read_session(args.results, mode, corner)
                flat = {key: number(summary, key) for key in
                        ("setup_wns_ps", "setup_tns_ps", "setup_failing_ends",
                         "hold_wns_ps", "hold_tns_ps", "hold_failing_ends")}
                slices = int(number(summary, "slices"))
                rows = read_table(session_files(args.results, mode, corner) + ".crossing.tsv")
            except SessionError as error:
                faults.append(f"{name}: flat session: {error}")
                continue
            header = header or summary
            faults += [f"{name}: {fault}" for fault in input_faults]
            for check in ("setup", "hold"):
                if flat[f"{check}_wns_ps"] < 0:
                    misses.append(f"{name} {check} {flat[f'{check}_wns_ps']:.1f} ps, "
                                  f"TNS {flat[f'{check}_tns_ps']:.1f} ps, "
                                  f"{flat[f'{check}_failing_ends']:.0f} failing ends")

            view = None
            if slices > 0:
                try:
                    view_summary, view_faults = read_session(os.path.join(args.results, "view"), mode, corner)
                    view = {key: number(view_summary, key) for key in ("setup_wns_ps", "hold_wns_ps")}
                    view_rows = read_table(session_files(os.path.join(args.results, "view"), mode, corner)
                                           + ".crossing.tsv")
                    faults += [f"{name}: view session: {fault}" for fault in view_faults]
                except SessionError as error:
                    faults.append(f"{name}: view session: {error}")
                    view_rows = []

            row = [mode, corner, flat["setup_wns_ps"], flat["setup_tns_ps"], flat["hold_wns_ps"],
                   flat["hold_tns_ps"]]
            if slices > 0:
                setup_crossing = worst_crossing(rows, "setup")
                hold_crossing = worst_crossing(rows, "hold")
                row += [float(setup_crossing["slack_ps"]) if setup_crossing else None,
                        float(hold_crossing["slack_ps"]) if hold_crossing else None]
                if view is not None:
                    view_setup = worst_crossing(view_rows, "setup")
                    view_hold = worst_crossing(view_rows, "hold")
                    row += [view["setup_wns_ps"], view["hold_wns_ps"],
                            float(view_setup["slack_ps"]) if view_setup else None,
                            float(view_hold["slack_ps"]) if view_hold else None]
                crossings.append(f"{name} setup {crossing_text(setup_crossing)}")
                crossings.append(f"{name} hold  {crossing_text(hold_crossing)}")
            table.append(row)

    def cell(value):
        return "-" if value is None else f"{value:.1f}"

    lines = []
    if header:
        lines.append(f"flat timing of {header['design']} with {header['slices']} slice copies")
        lines.append(f"netlists: {header.get('netlists', '?')}")
        lines.append(f"parasitics: {header.get('parasitics', '?')}")
    columns = ["mode", "corner", "setup", "setup_tns", "hold", "hold_tns"]
    if any(len(row) > 6 for row in table):
        columns += ["cross_setup", "cross_hold", "view_setup", "view_hold", "view_cross_setup", "view_cross_hold"]
    lines.append("  ".join(f"{column:>12}" for column in columns))
    for row in table:
        cells = row[:2] + [cell(value) for value in row[2:]]
        lines.append("  ".join(f"{value:>12}" for value in cells))
    if crossings:
        lines.append("worst paths over the slice boundary (flat):")
        lines += [f"  {text}" for text in crossings]
    lines += [f"miss: {miss}" for miss in misses]
    lines += [f"fault: {fault}" for fault in faults]
    verdict = "PASS" if not misses and not faults and table else "FAIL"
    lines.append(f"flat timing: {verdict} ({len(table)} sessions, {len(misses)} misses, {len(faults)} faults)")
    write_result(args.results, "result.txt", lines)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
