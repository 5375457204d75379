#!/usr/bin/env python3
"""ECO 1's report: slack of its eight endpoints on the base's and the ECO's final databases at each
grade, the nets rerouted, the wire added and the spares used. It reads the tables that the ECO stage
and the slack sessions wrote into BUILD and judges nothing; a missing or unreadable table stops it."""

import sys
from pathlib import Path


def table(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"{path}: unreadable line {line!r}")
        rows[fields[0]] = (float(fields[1]), float(fields[2]))
    if len(rows) != 9:
        raise SystemExit(f"{path}: {len(rows)} rows, expected eight endpoints and the worst")
    return rows


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: eco1_report.py BUILD PERIOD...")
    build = Path(sys.argv[1])
    periods = sys.argv[2:]
    spares = [line.split("\t") for line in (build / "eco1_spares.tsv").read_text().splitlines() if line]
    nets = [line.split("\t") for line in (build / "eco1_nets.tsv").read_text().splitlines() if line]
    wire = (build / "reports" / "eco1_wire.txt").read_text().strip()
    kinds = {}
    for row in spares:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    islands = sorted({int(row[2]) for row in spares})
    print(f"ECO 1 on {build}")
    print(f"spares used: {len(spares)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) "
          f"from {len(islands)} islands, {max(float(row[3]) for row in spares):.1f} um at most from their registers' centre")
    print(f"nets changed: {len(nets)} ({sum(1 for row in nets if row[2].startswith('new net'))} new); {wire}")
    for period in periods:
        base = table(build / "reports" / f"base_{period}.tsv")
        eco = table(build / "reports" / f"eco1_{period}.tsv")
        if set(base) != set(eco):
            raise SystemExit(f"the base's and the ECO's tables at {period} ps name other endpoints")
        print(f"\nperiod {period} ps: setup at SS and hold at FF (ps)")
        print(f"{'endpoint':44} {'base setup':>10} {'ECO setup':>10} {'change':>8} {'base hold':>10} {'ECO hold':>10}")
        for name in sorted(base, key=lambda key: (key == "worst", key)):
            (base_setup, base_hold), (eco_setup, eco_hold) = base[name], eco[name]
            label = "worst of the block" if name == "worst" else name
            print(f"{label:44} {base_setup:10.1f} {eco_setup:10.1f} {eco_setup - base_setup:+8.1f} {base_hold:10.1f} {eco_hold:10.1f}")
        endpoints = [name for name in base if name != "worst"]
        print(f"worst of the eight: setup {min(base[n][0] for n in endpoints):.1f} -> {min(eco[n][0] for n in endpoints):.1f}, "
              f"hold {min(base[n][1] for n in endpoints):.1f} -> {min(eco[n][1] for n in endpoints):.1f}")
    print("\nspares (name, cell, island, distance um, lane, field, output net)")
    for row in spares:
        print("  " + "  ".join(row))


if __name__ == "__main__":
    main()
