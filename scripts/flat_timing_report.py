#!/usr/bin/env python3
import glob
import json
import os
import sys

PARTITION_BUDGET_PS = 200.0
UNBUDGETED_PORTS = {"clk", "scan_en"}
MAX_UNANNOTATED_SHARE = 0.01


class CannotRun(Exception):
    pass


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}; the session did not run")
    summary = {"placements": [], "means": {}}
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    for words in lines:
        key = words[0]
        if key == "error":
            raise CannotRun(" ".join(words[1:]))
        elif key == "placement":
            summary["placements"].append(words[2])
        elif key == "mean_clock_ps":
            summary["means"][words[1]] = float(words[2])
        elif key in ("mode", "corner", "clocks", "partition_spef"):
            summary[key] = words[1]
        elif key != "complete":
            try:
                summary[key] = float(words[1])
            except (IndexError, ValueError):
                raise CannotRun(f"{path}: cannot read the line {' '.join(words)!r}")
    if not lines or lines[-1] != ["complete"]:
        raise CannotRun(f"{path} is incomplete")
    if len(summary["placements"]) != 8:
        raise CannotRun(f"{path} names {len(summary['placements'])} placements, not 8")
    return summary


def read_paths(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    with open(path) as stream:
        text = stream.read()
    if not text.strip() or text.strip().startswith("No paths"):
        return []
    try:
        return json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def crossings(check, placement):
    """Each crossing of the placement's boundary: (direction, partition pin, the point inside next to the pin,
    and whether the path starts or ends inside as a register-to-pin path must)."""
    prefix = placement + "/"
    points = check["source_path"]
    inside = [point["pin"].startswith(prefix) for point in points]
    found = []
    for index in range(1, len(points)):
        if inside[index] == inside[index - 1]:
            continue
        before, after = points[index - 1], points[index]
        pins = [pin for pin in before.get("hier_pins", []) + after.get("hier_pins", []) if pin.startswith(prefix)]
        if len(set(pins)) != 1:
            raise CannotRun(f"cannot tell which pin of {placement} the path to {check['endpoint']} crosses")
        if inside[index]:
            found.append(("into", pins[0], after, all(inside[index:])))
        else:
            found.append(("out_of", pins[0], before, all(inside[:index])))
    return found


def path_words(check):
    return f"{check['startpoint']} to {check['endpoint']}"


# FLAT TIMING

def judge_timing(root, sessions):
    failures = 0
    for session in sessions:
        folder = os.path.join(root, session)
        try:
            summary = read_summary(folder)
            boundary = boundary_paths(folder, summary)
        except CannotRun as reason:
            print(f"FAIL flat timing {session}: {reason}")
            failures += 1
            continue
        name = f"{summary['mode']} {summary['corner']}"
        print(f"\n{name} ({summary['clocks']} clocks, {summary['instances']:.0f} instances)")
        print(f"{'placement':<20} {'into setup':>12} {'into hold':>12} {'out setup':>12} {'out hold':>12}")
        for placement in summary["placements"]:
            figures = [boundary.get((placement, direction, check)) for direction in ("into", "out_of")
                       for check in ("setup", "hold")]
            print(f"{placement:<20} " + " ".join(f"{entry[0]:12.1f}" if entry else f"{'none':>12}" for entry in figures))
        for (placement, direction, check), (slack, pin, words) in sorted(boundary.items()):
            if slack < 0:
                print(f"FAIL boundary {name} {placement} {direction} {check} {slack:.1f} ps through {pin} ({words})")
                failures += 1

        share = summary["unannotated"] / summary["instances"]
        if share > MAX_UNANNOTATED_SHARE:
            print(f"FAIL flat timing {name}: {summary['unannotated']:.0f} drivers have no parasitics")
            failures += 1
        figures = (f"setup WNS {summary['setup_wns_ps']:.1f} ps TNS {summary['setup_tns_ps']:.1f} ps, "
                   f"hold WNS {summary['hold_wns_ps']:.1f} ps TNS {summary['hold_tns_ps']:.1f} ps")
        if summary["setup_wns_ps"] < 0 or summary["hold_wns_ps"] < 0:
            print(f"FAIL flat timing {name}: {figures}")
            failures += 1
        else:
            print(f"PASS flat timing {name}: {figures}")
    return failures


def boundary_paths(folder, summary):
    """The worst path into and out of each placement, by check: (slack, pin, start and end)."""
    worst = {}
    for delay, check in (("max", "setup"), ("min", "hold")):
        sources = [(read_paths(os.path.join(folder, f"into_{delay}.json")), "into", None)]
        for index, placement in enumerate(summary["placements"]):
            sources.append((read_paths(os.path.join(folder, f"out_of_{index}_{delay}.json")), "out_of", placement))
        for paths, wanted, only in sources:
            for path in paths:
                for placement in [only] if only else summary["placements"]:
                    for direction, pin, _, _ in crossings(path, placement):
                        if direction != wanted:
                            continue
                        slack = path["slack"] * 1e12
                        key = (placement, direction, check)
                        if key not in worst or slack < worst[key][0]:
                            worst[key] = (slack, pin, path_words(path))
    return worst


# PORT BUDGETS
# An input's share is the cycle from the mean clock arrival less the latest
# time that it may reach the pin. An output's share is its arrival at the pin
# less the mean clock arrival. A flat run has no timing point at the pin, so
# the pin's time is taken from the cell next to it inside the partition, less
# or plus the Elmore delay of the partition's wire between them.

def judge_budgets(folder):
    try:
        summary = read_summary(folder)
        if summary["mode"] != "func":
            raise CannotRun(f"budgets are for func mode, and {folder} is {summary['mode']}")
        if set(summary["means"]) != set(summary["placements"]):
            raise CannotRun(f"{folder} lacks the mean clock arrival of some placements")
        pins = read_pins(folder)
        used, wrong_way = partition_shares(folder, summary, pins)
    except CannotRun as reason:
        print(f"FAIL port budgets: {reason}")
        return 1

    failures = 0
    print(f"{'placement':<20} {'direction':<8} {'pins':>5} {'worst (ps)':>11}  worst pin")
    for placement in summary["placements"]:
        for direction in ("input", "output"):
            timed = [(used[pin][0], pin) for pin, (owner, way) in pins.items()
                     if owner == placement and way == direction and pin in used]
            if timed:
                share, pin = max(timed)
                print(f"{placement:<20} {direction:<8} {len(timed):5d} {share:11.1f}  {pin}")
    for pin, (placement, direction) in sorted(pins.items()):
        port = pin[len(placement) + 1:]
        if port.split("[")[0] in UNBUDGETED_PORTS:
            continue
        if pin in wrong_way:
            print(f"FAIL budget {pin}: a path crosses this {direction} the wrong way, so its net has a second driver "
                  f"({wrong_way[pin]})")
            failures += 1
        elif pin not in used:
            print(f"FAIL budget {pin}: no timed path through the pin")
            failures += 1
        elif used[pin][0] > PARTITION_BUDGET_PS:
            share, words = used[pin]
            print(f"FAIL budget {pin}: {share:.1f} ps of {PARTITION_BUDGET_PS:.0f} ps inside the partition ({words})")
            failures += 1
    checked = sum(1 for pin, (placement, _) in pins.items()
                  if pin[len(placement) + 1:].split("[")[0] not in UNBUDGETED_PORTS)
    if failures:
        print(f"FAIL port budgets: {failures} of {checked} pins")
    else:
        worst = max(share for share, _ in used.values())
        print(f"PASS port budgets: {checked} pins within {PARTITION_BUDGET_PS:.0f} ps, worst {worst:.1f} ps "
              f"({summary['corner']}, {summary['clocks']} clocks)")
    return failures


def read_pins(folder):
    path = os.path.join(folder, "pins.txt")
    if not os.path.isfile(path):
        raise CannotRun(f"no {path}")
    pins = {}
    with open(path) as stream:
        for line in stream:
            placement, direction, pin = line.split()
            pins[pin] = (placement, direction)
    return pins


def partition_shares(folder, summary, pins):
    period = summary["period_ps"]
    files = [os.path.join(folder, "into_max.json")]
    files += [os.path.join(folder, f"out_of_{index}_max.json") for index in range(len(summary["placements"]))]
    files += sorted(glob.glob(os.path.join(folder, "extra_*_max.json")))
    found = []
    wrong_way = {}
    for path in files:
        for check in read_paths(path):
            for placement in summary["placements"]:
                for direction, pin, point, whole in crossings(check, placement):
                    if pin not in pins:
                        raise CannotRun(f"{pin} is not in the pin list of {placement}")
                    if pins[pin][1] != {"into": "input", "out_of": "output"}[direction]:
                        wrong_way[pin] = path_words(check)
                    elif whole:
                        found.append((check, placement, direction, pin, point))

    wanted = {}
    for _, placement, direction, pin, point in found:
        net, node = local_name(point["net"], placement), local_name(point["pin"], placement)
        wanted.setdefault(net, set()).add(node)
    wires = read_wires(summary["partition_spef"], wanted)

    used = {}
    for check, placement, direction, pin, point in found:
        mean = summary["means"][placement]
        wire = wires[local_name(point["net"], placement)]
        node = local_name(point["pin"], placement)
        if direction == "into":
            share = period + mean - check["slack"] * 1e12 - point["arrival"] * 1e12 + wire.elmore(wire.port, node)
        else:
            outside = max(0.0, point.get("capacitance", 0.0) * 1e15 - wire.total)
            share = point["arrival"] * 1e12 + wire.elmore(node, wire.port, {wire.port: outside}) - mean
        if pin not in used or share > used[pin][0]:
            used[pin] = (share, path_words(check))
    return used, wrong_way


def local_name(name, placement):
    """A flat pin or net name as the partition's SPEF gives it."""
    local = name[len(placement) + 1:]
    instance, slash, pin = local.rpartition("/")
    return f"{instance}:{pin}" if slash else local


class Wire:
    """The RC tree of one partition net: node capacitance in fF, resistance in kohm, so delays are in ps."""

    def __init__(self, name):
        self.name = name
        self.port = None
        self.caps = {}
        self.edges = {}
        self.total = 0.0

    def add_cap(self, node, value):
        self.caps[node] = self.caps.get(node, 0.0) + value
        self.total += value

    def add_res(self, first, second, value):
        self.edges.setdefault(first, []).append((second, value))
        self.edges.setdefault(second, []).append((first, value))

    def elmore(self, root, target, extra=None):
        """Elmore delay from root to target. A loop in the extracted net is cut where the search meets it."""
        caps = dict(self.caps)
        for node, value in (extra or {}).items():
            caps[node] = caps.get(node, 0.0) + value
        for node in (root, target):
            if node is None or node not in self.edges:
                raise CannotRun(f"the partition's SPEF has no node {node or 'for the port'} on net {self.name}")
        parent = {root: (None, 0.0)}
        order = [root]
        for node in order:
            for other, value in self.edges[node]:
                if other not in parent:
                    parent[other] = (node, value)
                    order.append(other)
        if target not in parent:
            raise CannotRun(f"{target} is not connected to {root} on net {self.name}")
        below = {node: caps.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            below[parent[node][0]] += below[node]
        delay = 0.0
        node = target
        while parent[node][0] is not None:
            delay += parent[node][1] * below[node]
            node = parent[node][0]
        return delay


def read_wires(path, wanted):
    """The nets of the partition's SPEF that a budget needs."""
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read the partition's SPEF {path}")
    units = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3, "FF": 1.0, "PF": 1e3}
    scale = {"*R_UNIT": 1.0, "*C_UNIT": 1.0}
    names = {}
    wires = {}
    wire = None
    section = None

    def plain(token):
        token = token.replace("\\", "")
        head, colon, tail = token.partition(":")
        return names.get(head, head) + colon + tail

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in scale:
                scale[key] = float(words[1]) * units[words[2].upper()]
            elif key.startswith("*") and len(words) == 2 and section == "*NAME_MAP":
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                name = plain(words[1])
                wire = Wire(name) if name in wanted else None
                if wire:
                    wires[name] = wire
            elif key.startswith("*") and len(words) == 1:
                section = key
            elif wire and key == "*P":
                wire.port = plain(words[1])
            elif wire and section == "*CAP" and len(words) in (3, 4):
                wire.add_cap(plain(words[1]), float(words[-1]) * scale["*C_UNIT"])
            elif wire and section == "*RES" and len(words) == 4:
                wire.add_res(plain(words[1]), plain(words[2]), float(words[3]) * scale["*R_UNIT"])
    if missing := sorted(set(wanted) - set(wires)):
        raise CannotRun(f"{path} has no net {missing[0]} (and {len(missing) - 1} more)")
    return wires


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("timing", "budgets"):
        print("FAIL usage: flat_timing_report.py timing ROOT SESSION... | budgets SESSION_FOLDER")
        return 1
    if sys.argv[1] == "timing":
        failures = judge_timing(sys.argv[2], sys.argv[3:])
        print(f"{'FAIL' if failures else 'PASS'} flat timing: {failures} faults in {len(sys.argv) - 3} sessions")
    else:
        failures = judge_budgets(sys.argv[2])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
