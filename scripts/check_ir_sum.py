#!/usr/bin/env python3
import csv
import json
import os
import re
import sys

LIMIT_PCT = 3.0
PARTITION = "wcb_partition"
RAILS = {"VDD": "power", "VSS": "ground"}
PLACEMENT = re.compile(rf"^\s*{PARTITION}\s+\\?(\S+)\s*\(", re.M)


class CannotRun(Exception):
    pass


def read_voltages(folder, rail):
    """Rows of the voltage file that sign-off's ir check writes for one net."""
    path = os.path.join(folder, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CannotRun(f"{path} lacks the columns {sorted(wanted)}")
        rows = []
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CannotRun(f"{path} line {line}: cannot read the voltage {row['Voltage']!r}")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return path, rows


def drop(rail, voltage, supply):
    return supply - voltage if RAILS[rail] == "power" else voltage


def read_placements(netlist):
    if not os.path.isfile(netlist):
        raise CannotRun(f"cannot read {netlist}")
    with open(netlist) as stream:
        names = PLACEMENT.findall(stream.read())
    if len(names) != 8:
        raise CannotRun(f"{netlist} places {len(names)} instances of {PARTITION}, not 8")
    return names


def check_feeds(report):
    """The partition's run must be fed at the top's landing points, not over all of its straps."""
    if not os.path.isfile(report):
        raise CannotRun(f"cannot read {report}")
    with open(report) as stream:
        notes = json.load(stream).get("checks", {}).get("ir", {}).get("notes", [])
    text = " ".join(notes)
    for rail in RAILS:
        found = re.search(rf"\b{rail} at the (\d+) points of power\.sources", text)
        if not found:
            raise CannotRun(f"{report} does not say that {rail} was fed at power.sources; "
                            "the partition's own drop then leaves out the straps between the top's feeds")
        print(f"partition {rail} fed at {found.group(1)} points")


def main():
    try:
        supply = float(os.environ["SUPPLY_VOLTS"])
        placements = read_placements(os.environ["TOP_NETLIST"])
        check_feeds(os.environ["PARTITION_REPORT"])
        partition = {}
        top = {}
        for rail in RAILS:
            path, rows = read_voltages(os.environ["PARTITION_IR"], rail)
            worst = max(rows, key=lambda row: drop(rail, row[1], supply))
            if min(drop(rail, voltage, supply) for _, voltage in rows) < -1e-3:
                raise CannotRun(f"{path} holds voltages beyond the {supply} V supply")
            partition[rail] = (drop(rail, worst[1], supply), worst[0])
            path, rows = read_voltages(os.environ["TOP_IR"], rail)
            for placement in placements:
                own = [drop(rail, voltage, supply) for instance, voltage in rows if instance == placement]
                if not own:
                    raise CannotRun(f"{path} has no voltage at the supply pins of {placement}")
                top[placement, rail] = max(own)
    except (CannotRun, KeyError, ValueError) as reason:
        print(f"FAIL ir sum: {reason}")
        return 1

    for rail, (value, instance) in partition.items():
        print(f"partition {rail} worst drop {1e3 * value:.2f} mV at {instance}")
    limit = LIMIT_PCT / 100 * supply
    print(f"{'placement':<20} {'rail':<4} {'top (mV)':>9} {'partition (mV)':>15} {'sum (mV)':>9} {'sum':>7}")
    failures = 0
    worst = 0.0
    for placement in placements:
        for rail in RAILS:
            total = top[placement, rail] + partition[rail][0]
            worst = max(worst, total)
            print(f"{placement:<20} {rail:<4} {1e3 * top[placement, rail]:9.2f} {1e3 * partition[rail][0]:15.2f} "
                  f"{1e3 * total:9.2f} {100 * total / supply:6.2f}%")
            if total > limit:
                print(f"FAIL ir sum {placement} {rail}: {1e3 * total:.2f} mV is {100 * total / supply:.2f}% "
                      f"of {supply} V, over {LIMIT_PCT:.0f}%")
                failures += 1
    if failures:
        print(f"FAIL ir sum: {failures} of {2 * len(placements)} rails over {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS ir sum: worst {1e3 * worst:.2f} mV ({100 * worst / supply:.2f}% of {supply} V, limit {LIMIT_PCT:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
