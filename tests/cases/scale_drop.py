#!/usr/bin/env python3
"""Scale one rail's drop in a copy of signoff's ir results so that its worst is PCT of the supply.

usage: scale_drop.py RESULTS RAIL PCT
"""
import csv
import json
import pathlib
import sys


def main():
    results, rail, target_pct = pathlib.Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
    report = json.loads((results / "report.json").read_text())
    figures = report["figures"]
    supply = figures["ir_drop_mv"] / 1e3 / (figures["ir_drop_pct"] / 100)

    path = results / "ir" / f"{rail}.voltage.csv"
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
        columns = list(rows[0].keys())
    volts = [float(row["Voltage"]) for row in rows]
    power_net = sorted(volts)[len(volts) // 2] > supply / 2
    drops = [supply - value if power_net else value for value in volts]
    factor = target_pct / 100 * supply / max(drops)
    for row, drop in zip(rows, drops):
        row["Voltage"] = f"{(supply - drop * factor) if power_net else drop * factor:.9g}"
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, columns)
        writer.writeheader()
        writer.writerows(rows)

    # the report states the same worst drop
    worst_mv = target_pct / 100 * supply * 1e3
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            item["text"] = f"{worst_mv:.3g} mV" + item["text"].split(" mV", 1)[1]
    if target_pct > figures["ir_drop_pct"]:
        figures["ir_drop_pct"] = target_pct
        figures["ir_drop_mv"] = worst_mv
    (results / "report.json").write_text(json.dumps(report, indent=1))


if __name__ == "__main__":
    main()
