#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

WORKLOADS = ("sustained", "idle", "halfload")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MAX_UNATTRIBUTED = 0.01
SEARCH_DEPTH = 30

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SKIPPED_CELLS = ("FILLER", "TAPCELL", "DECAP")
SRAM_CELLS = ("fakeram",)

TREE = "clock tree above the gates"
UNATTRIBUTED = "unattributed"
BUFFER_CLASSES = [
    (("clkbuf", "clkload", "clkdelay", "delaybuf"), TREE),
    (("hold",), "hold buffers"),
    (("input", "output", "scan_out_buffer"), "port buffers"),
    (("place", "rebuffer", "wire", "split", "load_slew"), "repair buffers"),
    (("spare_",), "spare cells"),
]

SYNCHRONIZERS = {"u_reset_sync", "u_reg_reset_sync", "u_reg_port.u_request_sync", "u_reg_port.u_complete_sync"}
UNIT_NAMES = {
    "u_prior": "prior unit",
    "u_metric_loader": "metric loader",
    "u_extrinsic_store": "extrinsic store",
    "u_boundary_store": "boundary store",
    "u_output": "output unit",
    "u_sequencer": "sequencer",
    "u_regs": "register block",
    "u_reg_port": "register port",
    "synchronizers": "synchronizers",
    "scan_lockup": "scan lockup latch",
}


def fail(message):
    print(f"power units FAIL: {message}")
    sys.exit(1)


def buffer_class(name):
    for prefixes, label in BUFFER_CLASSES:
        if name.startswith(prefixes):
            return label
    return None


def unit_of(name):
    if name.startswith("_") or buffer_class(name):
        return None
    if name.startswith("scan_lockup"):
        return "scan_lockup"
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in SYNCHRONIZERS or ".".join(parts[:2]) in SYNCHRONIZERS:
        return "synchronizers"
    if parts[0].startswith("g_engine["):
        return "u_metric_loader" if parts[1] == "u_metric_ram" else f"{parts[0]}.{parts[1]}"
    return parts[0]


def display_name(unit):
    found = re.fullmatch(r"g_engine\[(\d+)\]\.u_(engine|llr_lane)", unit)
    if found:
        kind = "engine" if found.group(2) == "engine" else "LLR lane"
        return f"{kind} {found.group(1)}"
    return UNIT_NAMES.get(unit, unit)


def net_names(expression):
    expression = expression.strip().strip("{}")
    return [re.sub(r"[\\\s]", "", part) for part in expression.split(",") if part.strip()]


def read_netlist(path):
    if not path.is_file():
        fail(f"netlist {path} does not exist")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for found in statement.finditer(path.read_text()):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = name.lstrip("\\")
        inputs = []
        outputs = []
        for pin_name, expression in pin.findall(body):
            (outputs if pin_name in OUTPUT_PINS else inputs).extend(net_names(expression))
        cells[name] = (cell, inputs, outputs)
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            loads[net].append(name)
    if not cells:
        fail(f"netlist {path} holds no cell")
    return cells, drivers, loads


def read_power(path):
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has the columns {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} fields")
                rows.append((fields[0], fields[1], float(fields[5])))
            except ValueError as error:
                fail(f"{path} line {number} does not parse ({error}): {line.strip()}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def search(start, cells, neighbours):
    seen = {start}
    frontier = deque([(start, 0)])
    while frontier:
        name, depth = frontier.popleft()
        if depth == SEARCH_DEPTH:
            continue
        for other in neighbours(name):
            if other in seen or other not in cells:
                continue
            unit = unit_of(other)
            if unit:
                return unit
            seen.add(other)
            frontier.append((other, depth + 1))
    return None


def attribute(name, cells, drivers, loads):
    fanout = search(name, cells, lambda cell: [load for net in cells[cell][2] for load in loads.get(net, [])])
    if fanout:
        return fanout
    fanin = search(name, cells, lambda cell: [drivers[net] for net in cells[cell][1] if net in drivers])
    return fanin or UNATTRIBUTED


def tree_unit(name, cells, drivers):
    seen = set()
    while name in cells and name not in seen:
        seen.add(name)
        cell, inputs, _ = cells[name]
        if cell.startswith("ICG"):
            return unit_of(name) or TREE
        sources = [drivers[net] for net in inputs if net in drivers]
        if len(sources) != 1:
            return TREE
        name = sources[0]
        if buffer_class(name) != TREE and not cells[name][0].startswith("ICG"):
            return TREE
    return TREE


def microwatts(value):
    return f"{round(value * 1e6, 1) + 0.0:,.1f}"


def print_table(header, rows, text_columns):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    for row in [header] + rows:
        cells_text = [text.ljust(width) if column < text_columns else text.rjust(width)
                      for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells_text).rstrip())
    print("\n".join([rule, lines[0], rule] + lines[1:] + [rule, ""]))


def unit_row(label, instance, full, idle, half):
    return [label, instance, microwatts(full), microwatts(idle), microwatts(half), microwatts(half - (full + idle) / 2)]


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="holds sustained/, idle/ and halfload/, each a signoff power output folder")
parser.add_argument("netlist", type=Path, help="the final netlist of the same database")
arguments = parser.parse_args()

tables = {}
for workload in WORKLOADS:
    path = arguments.folder / workload / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"workload {workload} is absent: {path} does not exist (make power-runs writes it)")
    tables[workload] = read_power(path)

cells, drivers, loads = read_netlist(arguments.netlist)

# unnamed cells go to the unit of the first named cell in their fanout in the netlist, else in their
# fanin, and clock buffers below a clock gate go to the unit of that gate
units = {}
power = {workload: defaultdict(float) for workload in WORKLOADS}
sram = {workload: defaultdict(float) for workload in WORKLOADS}
below_gates = defaultdict(float)
for workload, rows in tables.items():
    for name, cell, watts in rows:
        if cell.startswith(SKIPPED_CELLS):
            continue
        if cell.startswith(SRAM_CELLS):
            sram[workload][name] += watts
            continue
        if name not in units:
            label = buffer_class(name)
            if label == TREE:
                label = tree_unit(name, cells, drivers)
            elif label is None:
                label = unit_of(name)
            if label is None:
                label = attribute(name, cells, drivers, loads) if name in cells else UNATTRIBUTED
            units[name] = label
        power[workload][units[name]] += watts
        if buffer_class(name) == TREE and units[name] != TREE:
            below_gates[workload] += watts

totals = {workload: sum(power[workload].values()) for workload in WORKLOADS}
for workload in WORKLOADS:
    if totals[workload] <= 0:
        fail(f"the run {workload} has no standard-cell power")

full, idle, half = (power[workload] for workload in WORKLOADS)
rows = []
for unit in sorted(set().union(*power.values()), key=lambda unit: -full[unit]):
    instance = f"``{unit}``" if unit.startswith(("u_", "g_")) else ""
    rows.append(unit_row(display_name(unit), instance, full[unit], idle[unit], half[unit]))
rows.append(unit_row("standard cells", "", *(totals[workload] for workload in WORKLOADS)))
print_table(["unit", "instance", "full (uW)", "idle (uW)", "half (uW)", "excess (uW)"], rows, 2)

rows = [[f"``{name}``"] + [microwatts(sram[workload][name]) for workload in WORKLOADS] for name in sorted(sram["sustained"])]
rows.append(["SRAMs"] + [microwatts(sum(sram[workload].values())) for workload in WORKLOADS])
print_table(["SRAM macro", "full (uW)", "idle (uW)", "half (uW)"], rows, 1)

print("clock tree below the gates, within its units: "
      + ", ".join(f"{workload} {microwatts(below_gates[workload])} uW" for workload in WORKLOADS))
print(f"standard cells: idle / full {totals['idle'] / totals['sustained']:.4f}, "
      f"half / full {totals['halfload'] / totals['sustained']:.4f}")

shares = {workload: power[workload][UNATTRIBUTED] / totals[workload] for workload in WORKLOADS}
print("unattributed: " + ", ".join(f"{workload} {100 * share:.2f}%" for workload, share in shares.items()))
over = [workload for workload, share in shares.items() if share > MAX_UNATTRIBUTED]
if over:
    fail(f"more than {100 * MAX_UNATTRIBUTED:.0f}% of the standard-cell power is unattributed in {', '.join(over)}")
print(f"power units PASS: {len(set(units.values()))} rows, at most {100 * max(shares.values()):.2f}% unattributed")
