#!/usr/bin/env python3
"""Prints a row of runs/runs.csv from the figures that a stage of the flow wrote."""
import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))
from router_log import read_overflow  # noqa: E402

COLUMNS = ["run", "kit", "stage", "taps", "cells", "cell_area_um2", "utilization_pct",
           "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "note"]


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value.strip()
    return figures


# The worst slack over the scenes where the stage timed several, else the stage's WNS.
def worst(figures, prefix, fallback):
    slacks = [float(value) for name, value in figures.items() if name.startswith(prefix)]
    return f"{min(slacks):.4f}" if slacks else fallback


def read_taps(rtl_dir):
    text = (rtl_dir / "cal_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", text)
    if not match:
        sys.exit(f"no TAPS in {rtl_dir}/cal_pkg.sv")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--rtl", default="rtl", type=pathlib.Path)
    parser.add_argument("--overflow", help="overflow as given, in place of the global route's log")
    parser.add_argument("--note", default="")
    parser.add_argument("--append", type=pathlib.Path)
    args = parser.parse_args()

    figures = read_figures(args.build / "reports" / f"{args.stage}.figures.txt")
    row = {
        "run": args.run,
        "kit": args.kit,
        "stage": args.stage,
        "taps": read_taps(args.rtl),
        "cells": figures["cells_count"],
        "cell_area_um2": figures["cell_area_um2"],
        "utilization_pct": figures["utilization_pct"],
        "wns_ns": worst(figures, "setup_slack_", figures.get("setup_wns_ns", "")),
        "tns_ns": figures.get("setup_tns_ns", ""),
        "hold_ns": worst(figures, "hold_slack_", figures.get("hold_wns_ns", "")),
        "overflow": args.overflow if args.overflow is not None else read_overflow(args.build / "logs" / "global_route.log"),
        "drc": figures.get("drc_markers", ""),
        "note": args.note,
    }
    if args.append:
        new = not args.append.exists()
        with args.append.open("a", newline="") as stream:
            writer = csv.DictWriter(stream, COLUMNS, lineterminator="\n")
            if new:
                writer.writeheader()
            writer.writerow(row)
    else:
        writer = csv.DictWriter(sys.stdout, COLUMNS, lineterminator="\n")
        writer.writerow(row)


if __name__ == "__main__":
    main()
