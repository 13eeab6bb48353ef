#!/usr/bin/env python3
"""Prints the sign-off command's verdicts and main figures as reStructuredText tables.

Usage: signoff_summary.py build/signoff/NAME/report.json ...

It reads each report.json that the sign-off command wrote and prints one row for each configuration
(verdict, release bars applied or not, checks passed, not applicable and failed) and one row of
figures (setup and hold slack, worst slew, power, static IR drop, skew, cells, utilization, routing
and DRC violations). It judges nothing: the verdict is the sign-off command's. A report that is
missing, cannot be read or lacks a field it prints makes the script fail.
"""
import json
import re
import sys


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("name", "verdict", "release", "checks", "figures", "not_run"):
        if key not in report:
            sys.exit(f"{path}: no '{key}' in the report")
    return report


def worst_slew(report):
    """The worst slew over the electrical check's slew items, in ps."""
    worst = None
    for item in report["checks"]["electrical"]["items"]:
        if not item["name"].startswith("slew/"):
            continue
        match = re.search(r"worst \S+ ([0-9.]+) ns", item["text"])
        if not match:
            sys.exit(f"{report['name']}: unparsed slew item: {item['text']}")
        value = float(match.group(1)) * 1000.0
        worst = value if worst is None else max(worst, value)
    if worst is None:
        sys.exit(f"{report['name']}: no slew item in the electrical check")
    return worst


def figure(report, key):
    if key not in report["figures"]:
        sys.exit(f"{report['name']}: no figure '{key}' in the report")
    return report["figures"][key]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main(paths):
    if not paths:
        sys.exit("usage: signoff_summary.py build/signoff/NAME/report.json ...")
    reports = [load(path) for path in paths]
    verdicts, figures = [], []
    for report in reports:
        status = [check["status"] for check in report["checks"].values()]
        failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
        verdicts.append([report["name"], "SIGNOFF " + report["verdict"], "yes" if report["release"] else "no",
                         status.count("pass"), status.count("n/a"), ", ".join(failed) or "none",
                         ", ".join(report["not_run"]) or "none"])
        figures.append([report["name"],
                        "%+.2f" % (figure(report, "setup_slack_ns") * 1000.0),
                        "%+.2f" % (figure(report, "hold_slack_ns") * 1000.0),
                        "%.1f" % worst_slew(report),
                        "%.2f" % figure(report, "power_mw"),
                        "%.3f" % figure(report, "ir_drop_pct"),
                        "%.1f" % (figure(report, "clock_skew_ns") * 1000.0),
                        figure(report, "placed_cells"),
                        "%.1f" % figure(report, "utilisation_pct"),
                        "%.0f" % figure(report, "die_area_um2"),
                        figure(report, "router_violations"),
                        figure(report, "drc_violations")])
    print(table(["configuration", "verdict", "release bars", "checks passed", "not applicable", "failed",
                 "not run"], verdicts))
    print()
    print(table(["configuration", "setup slack ps", "hold slack ps", "worst slew ps", "power mW", "IR drop %",
                 "clock skew ps", "placed cells", "utilization %", "die um2", "router violations",
                 "DRC violations"], figures))


if __name__ == "__main__":
    main(sys.argv[1:])
