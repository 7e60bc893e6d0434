#!/usr/bin/env python3
"""Power, cell and enable-bank tables of one sign-off build, in reStructuredText."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ("orewa_port", "orewa_xc")

# Hold cell names, as the hold buffer report classifies them
HOLD_NAMES = re.compile(r"^(hold[0-9]+|scan_delay_[0-9]+)$")

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
KIT = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Macro clock pins and the pins that enable them
MACRO_CLOCKS = {"clk": ("ce_in",), "rclk": ("ren_in",), "wclk": ("wen_in",)}

# Enable banks smaller than this are left out of the survey
BANK_BITS = 8

# A placed clock gate, for the saving estimate: one ICGx2 per bank
GATE_CELL = "ICGx2_ASAP7_75t_R"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def open_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_text(path):
    with open_text(path) as handle:
        return handle.read()


# Sign-off results

def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    report = json.loads(read_text(path))
    figures = report.get("figures")
    if not figures or "power_mw" not in figures:
        fail(f"{path}: no power figures")
    return figures


def read_macro_limits(path):
    limits = tomllib.loads(read_text(path))
    try:
        return dict(limits["power"]["macro_mw"])
    except KeyError:
        fail(f"{path}: no [power.macro_mw] table")


def read_power_libraries(path):
    text = read_text(path)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no library list")
    return re.findall(r'"([^"]+)"', match.group(1))


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
                continue
            # The loop that applies the table closes the file
            if line.startswith(("foreach ", "    foreach ", "        set name", "        if {[info exists", "    }", "}")):
                continue
            fail(f"{path}:{number}: cannot parse {line!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Liberty

LIBERTY_TOKEN = re.compile(
    r'^\s*(\w+)\s*\(([^)]*)\)\s*\{'
    r'|^\s*(direction|when|related_pg_pin|clock_gating_integrated_cell|clock)\s*:\s*"?([^";]*)"?\s*;'
    r'|^\s*(index_1|values)\s*\('
    r'|\}',
    re.M)


class Library:
    def __init__(self):
        self.directions = defaultdict(dict)
        self.sequential = set()
        self.clock_gates = set()
        self.clock_pins = defaultdict(set)
        # Clock pin internal power of a cell: when, pg pin, rise and fall tables
        self.clock_power = defaultdict(list)
        self.energy_unit = {}

    def read(self, path):
        text = read_text(path)
        unit = re.search(r'current_unit\s*:\s*"?1(\w+)"?', text)
        if not unit:
            fail(f"{path}: no current_unit")
        stack = []
        cell = pin = power = table = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value, array = match.groups()
            if group:
                stack.append(group)
                name = argument.strip().strip('"')
                if len(stack) == 2 and group == "cell":
                    cell = name
                    self.energy_unit[cell] = unit.group(1)
                elif len(stack) == 3 and group in ("pin", "bus"):
                    pin = name
                elif len(stack) == 3 and group in ("ff", "latch", "statetable"):
                    self.sequential.add(cell)
                elif len(stack) == 4 and group == "internal_power" and pin in self.clock_pins[cell]:
                    power = {"pin": pin, "when": "", "pg": "", "rise_power": None, "fall_power": None}
                elif len(stack) == 5 and group in ("rise_power", "fall_power") and power is not None:
                    table = [group, None, None]
                continue
            if attribute:
                value = value.strip()
                if attribute == "direction" and len(stack) == 3 and pin:
                    self.directions[cell][pin] = value
                elif attribute == "clock" and value == "true" and len(stack) == 3 and pin:
                    self.clock_pins[cell].add(pin)
                elif attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                    self.clock_gates.add(cell)
                elif attribute == "when" and power is not None and len(stack) == 4:
                    power["when"] = value
                elif attribute == "related_pg_pin" and power is not None and len(stack) == 4:
                    power["pg"] = value
                continue
            if array:
                if table is not None:
                    close = text.find(")", match.end())
                    body = text[match.end():close].replace("\\", " ").replace('"', " ")
                    numbers = [float(number) for number in body.replace(",", " ").split()]
                    table[1 if array == "index_1" else 2] = numbers
                continue
            if not stack:
                fail(f"{path}: unbalanced braces at offset {match.start()}")
            closed = stack.pop()
            if len(stack) == 4 and closed in ("rise_power", "fall_power") and table is not None:
                if table[2] is None:
                    fail(f"{path}: {cell}/{pin} {closed} without values")
                power[closed] = (table[1], table[2])
                table = None
            elif len(stack) == 3 and closed == "internal_power" and power is not None:
                self.clock_power[cell].append(power)
                power = None
            elif len(stack) == 2 and closed in ("pin", "bus"):
                pin = None
            elif len(stack) == 1 and closed == "cell":
                cell = None
        if stack:
            fail(f"{path}: unbalanced braces at the end")

    def output_pins(self, cell):
        return {pin for pin, direction in self.directions.get(cell, {}).items() if direction == "output"}


def interpolate(table, x):
    if table is None:
        return 0.0
    index, values = table
    if index is None or len(values) == 1:
        return values[0]
    if x <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if x <= index[position]:
            low, high = index[position - 1], index[position]
            share = (x - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[-1]


def when_probability(when, probability):
    """Probability of a Liberty condition, with independent pins and disjoint terms."""
    if not when:
        return 1.0
    total = 0.0
    for term in when.replace("(", "").replace(")", "").split("+"):
        product = 1.0
        for literal in term.split("*"):
            literal = literal.strip()
            if not literal:
                fail(f"cannot parse condition {when!r}")
            inverted = literal.startswith("!")
            name = literal.lstrip("!").strip()
            if name not in probability:
                fail(f"condition {when!r} names an unknown pin {name}")
            value = probability[name]
            product *= 1.0 - value if inverted else value
        total += product
    return min(total, 1.0)


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = read_text(path)
        body = text[text.index(");", text.index("module")) + 2:]
        for number, statement in enumerate(body.split(";")):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(.+)$", statement, re.S)
            if declaration:
                if declaration.group(1) != "wire":
                    width = declaration.group(2)
                    for name in declaration.group(3).split(","):
                        name = name.strip()
                        bits = [name]
                        if width:
                            high, low = (int(bit) for bit in re.findall(r"\d+", width))
                            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        for bit in bits:
                            self.ports[bit] = declaration.group(1)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"{path}: cannot parse statement {number}: {statement[:120]!r}")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                nets = [net.strip().lstrip("\\") for net in value.strip().strip("{}").split(",") if net.strip()]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            self.instances[name] = (master, pins)
        if not self.instances:
            fail(f"{path}: no instances")

    def connect(self, library):
        for name, (master, pins) in self.instances.items():
            outputs = library.output_pins(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs or (not KIT.search(master) and library.directions.get(master, {}).get(base) == "output"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)


# Clock network

def clock_network(netlist, library, clocks):
    """Cells reached from the clock ports through buffers, inverters, gates and muxes."""
    cells = set()
    sinks = defaultdict(list)
    pending = [(port, port) for port in clocks]
    seen = set()
    while pending:
        net, root = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, ()):
            master, pins = netlist.instances[name]
            if master in library.clock_gates:
                if pin != "CLK":
                    continue
            elif master in library.sequential or not KIT.search(master):
                sinks[root].append((name, pin))
                continue
            cells.add(name)
            for output in library.output_pins(master):
                if output in pins:
                    pending.append((pins[output], root))
    return cells, sinks


def clock_ports(figures):
    names = [key[len("period_"):-len("_ns")] for key in figures if key.startswith("period_") and key != "period_ns"]
    if not names:
        fail("report.json names no clock periods")
    return names


# Kinds of placed cells

KINDS = ("registers", "logic", "buffers and inverters (data)", "hold and delay cells",
         "clock tree cells", "clock gates", "SRAM macros", "partitions")


def kind_of(name, master, library, clock_cells):
    if not KIT.search(master):
        return "partitions" if master == "orewa_port" else "SRAM macros"
    if master in library.clock_gates:
        return "clock gates"
    if master in library.sequential:
        return "registers"
    if name in clock_cells:
        return "clock tree cells"
    if HOLD_NAMES.match(name):
        return "hold and delay cells"
    if BUFFER.match(master):
        return "buffers and inverters (data)"
    return "logic"


# Register clock pins

def clock_pin_power(name, master, library, activity, slew_ps):
    """Clock-pin part of a register's internal power (W) and the clock's edge rate."""
    pins = [pin for pin in library.clock_pins[master]]
    if len(pins) != 1:
        fail(f"{name}: {master} has clock pins {pins}")
    clock = activity.get(f"{name}.{pins[0]}")
    if clock is None:
        return 0.0, 0.0, False
    probability = {}
    for power in library.clock_power[master]:
        for literal in re.findall(r"\w+", power["when"]):
            if literal not in probability:
                value = activity.get(f"{name}.{literal}")
                probability[literal] = value[1] if value else 0.0
    energy = 0.0
    for power in library.clock_power[master]:
        share = when_probability(power["when"], probability)
        energy += share * (interpolate(power["rise_power"], slew_ps) + interpolate(power["fall_power"], slew_ps))
    scale = {"mA": 1e-15, "uA": 1e-12}.get(library.energy_unit[master])
    if scale is None:
        fail(f"{master}: unknown energy unit {library.energy_unit[master]}")
    return energy * scale * clock[0] / 2, clock[0] / 2, True


def gate_power(library, duty, rate, slew_ps):
    probability = {"CLK": 0.5, "ENA": duty, "SE": 0.0, "GCLK": duty / 2}
    energy = 0.0
    for power in library.clock_power[GATE_CELL]:
        share = when_probability(power["when"], probability)
        energy += share * (interpolate(power["rise_power"], slew_ps) + interpolate(power["fall_power"], slew_ps))
    return energy * 1e-15 * rate


# Enable banks

FLOP_NAME = re.compile(r"^(.*?)\$_(\w+?)_")


def feedback_cells(name, netlist, library):
    """Cells in the data cone of a register, three levels deep, that take its own output."""
    master, pins = netlist.instances[name]
    own = {pins.get("QN"), pins.get("Q")} - {None}
    for net in list(own):
        for load, pin in netlist.loads.get(net, ()):
            if BUFFER.match(netlist.instances[load][0]):
                own.add(netlist.instances[load][1]["Y"])
    found = set()
    pending = [(pins.get("D"), 0)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net is None or net in seen or depth > 3:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if not driver or driver[0] is None:
            continue
        cell = driver[0]
        cell_master, cell_pins = netlist.instances[cell]
        if cell_master in library.sequential or not KIT.search(cell_master):
            continue
        inputs = [net for pin, net in cell_pins.items() if library.directions[cell_master].get(pin) == "input"]
        if own & set(inputs) and not BUFFER.match(cell_master):
            found.add(cell)
        pending.extend((net, depth + 1) for net in inputs)
    return found


def read_duty(path):
    duty = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("DUTY\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: cannot parse {line!r}")
        loads, cycles = int(fields[3]), int(fields[4])
        if cycles == 0:
            fail(f"{path}:{number}: no cycles counted for {fields[1]}")
        duty[fields[1]] = loads / cycles
    if "BENCH PASS" not in read_text(path):
        fail(f"{path}: the bench did not pass")
    if not duty:
        fail(f"{path}: no DUTY lines")
    return duty


# Candidate banks: level, flop name pattern (group 1 names one bank), monitor key
CANDIDATES = (
    ("orewa_port", r"u_align\.(lane0_capture)\[\d+\]", "u_align.lane0_capture"),
    ("orewa_port", r"u_align\.(lane0_hold)\[\d+\]", "u_align.lane0_hold"),
    ("orewa_port", r"u_align\.(lane1_hold)\[\d+\]", "u_align.lane1_hold"),
    ("orewa_port", r"u_align\.(lane1_capture)\[\d+\]", "u_align.lane1_capture"),
    ("orewa_port", r"u_align\.context_base\[(\d+)\]\[\d+\]", "u_align.context_base[c]"),
    ("orewa_port", r"u_egress\.(hold_data)\[\d+\]", "u_egress.hold_data"),
    ("orewa_port", r"u_egress\.(shadow_mask)\[\d+\]", "u_egress.shadow_mask (any word)"),
    ("orewa_port", r"u_egress\.(active_mask)\[\d+\]", "u_egress.active_mask"),
    ("orewa_port", r"u_align\.(dropped_count)\[\d+\]", "u_align.dropped_count"),
    ("orewa_xc", r"u_switch\.g_ingress\[(\d+\]\.u_tsi\.flags\[\d+)\]\[\d+\]", "u_tsi.flags (ingress, one page)"),
    ("orewa_xc", r"u_switch\.g_egress\[(\d+\]\.u_tsi\.flags\[\d+)\]\[\d+\]", "u_tsi.flags (egress, one page)"),
    ("orewa_xc", r"u_switch\.g_egress\[(\d+\]\.u_tsi\.written\[\d+)\]\[\d+\]", "u_tsi.written (one page)"),
    ("orewa_xc", r"u_switch\.u_protect\.(table_q)\[\d+\]\[\d+\]", "u_protect.table_q"),
    ("orewa_xc", r"u_switch\.u_map\.(staging)\[\d+\]", "u_map.staging"),
    ("orewa_xc", r"u_axi_slave\.(reg_wdata)\[\d+\]", "u_axi_slave.reg_wdata"),
    ("orewa_xc", r"u_axi_slave\.(reg_addr)\[\d+\]", "u_axi_slave.reg_addr"),
)


def bank_class(rtl_name):
    return re.sub(r"\[\d+\]", "[*]", rtl_name)


# One level

def analyse(build, release, level, duty):
    signoff = Path(build) / "signoff" / level
    figures = read_figures(signoff / "report.json")
    instances = read_instances(signoff / "power" / "instances.tsv")
    macro_mw = read_macro_limits(Path(release) / "signoff" / f"{level}.limits.toml")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    library = Library()
    for path in read_power_libraries(signoff / "power" / "power.tcl"):
        library.read(path)
    netlist = Netlist(signoff / "layout" / "final.v")
    netlist.connect(library)
    slew = figures.get("clock_slew_ps")
    if slew is None:
        fail(f"{signoff}/report.json: no clock_slew_ps")

    clock_cells, sinks = clock_network(netlist, library, clock_ports(figures))
    root_of = {}
    for root, pins in sinks.items():
        for name, pin in pins:
            root_of[name] = root

    # Power by group, W
    dynamic = Counter()
    leakage = Counter()
    clock_pin = {}
    missing = [name for name in netlist.instances if name not in instances]
    if missing:
        fail(f"{level}: {len(missing)} netlist instances have no power, first {missing[0]}")
    for name, (master, internal, switching, leak, total) in instances.items():
        if PHYSICAL.match(master) or master == "orewa_port":
            if total:
                fail(f"{level}: {name} ({master}) draws {total} W")
            continue
        if name not in netlist.instances:
            fail(f"{level}: {name} is not in the netlist")
        kind = kind_of(name, master, library, clock_cells)
        if kind == "SRAM macros":
            dynamic["SRAM macros, Liberty part"] += internal + switching + leak
            continue
        leakage[kind] += leak
        if kind == "registers":
            power, rate, annotated = clock_pin_power(name, master, library, activity, slew)
            if not annotated:
                fail(f"{level}: {name} has no clock activity")
            power = min(power, internal)
            clock_pin[name] = power
            dynamic["register clock pins"] += power
            dynamic["registers, data side"] += internal - power + switching
        else:
            dynamic[kind] += internal + switching

    macros = Counter(master for master, pins in netlist.instances.values()
                     if not KIT.search(master) and master != "orewa_port")
    for master, count in macros.items():
        if master not in macro_mw:
            fail(f"{level}: no [power.macro_mw] figure for {master}")
        dynamic["SRAM macros, fixed addition"] += count * macro_mw[master] / 1000
    partitions = sum(1 for master, pins in netlist.instances.values() if master == "orewa_port")

    # Placed cells by kind
    cells = Counter()
    for name, (master, pins) in netlist.instances.items():
        if PHYSICAL.match(master):
            continue
        cells[kind_of(name, master, library, clock_cells)] += 1

    # Enable banks
    banks = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        match = FLOP_NAME.match(name)
        if match and master in library.sequential and "E" in match.group(2):
            banks[re.sub(r"\[\d+\]$", "", match.group(1))].append(name)
    bank_rows = {}
    for bank, flops in banks.items():
        muxes = set()
        for flop in flops:
            muxes |= feedback_cells(flop, netlist, library)
        change = 0.0
        for flop in flops:
            output = activity.get(f"{flop}.QN")
            clock = activity.get(f"{flop}.CLK")
            if output and clock and clock[0]:
                change = max(change, output[0] / clock[0])
        roots = Counter(root_of.get(flop, "none") for flop in flops)
        bank_rows[bank] = {
            "flops": flops,
            "root": "+".join(sorted(roots)),
            "rate": max(activity.get(f"{flop}.CLK", (0, 0))[0] for flop in flops) / 2,
            "clock_w": sum(clock_pin[flop] for flop in flops),
            "muxes": len(muxes),
            "mux_w": sum(instances[cell][4] for cell in muxes),
            "change": change,
        }

    # Macro clock pins against their enables
    macro_rows = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if KIT.search(master) or master == "orewa_port":
            continue
        for clock, enables in MACRO_CLOCKS.items():
            if clock not in pins:
                continue
            rate = activity.get(f"{name}.{clock}")
            if rate is None:
                fail(f"{level}: no activity on {name}.{clock}")
            energy = 0.0
            for power in library.clock_power[master]:
                if power["pin"] != clock:
                    continue
                energy += interpolate(power["rise_power"], slew / 1000) + interpolate(power["fall_power"], slew / 1000)
            enable = [activity.get(f"{name}.{pin}") for pin in enables]
            if None in enable:
                fail(f"{level}: no activity on the enables of {name}.{clock}")
            macro_rows.append({
                "name": name, "master": master, "clock": clock, "enables": enables,
                "rate": rate[0] / 2, "duty": max(value[1] for value in enable),
                "liberty_w": instances[name][4], "fixed_w": macro_mw[master] / 1000,
                "clock_w": energy * 1e-12 * rate[0] / 2,
            })

    return {
        "level": level, "figures": figures, "dynamic": dynamic, "leakage": leakage,
        "partitions": partitions, "cells": cells, "banks": bank_rows, "macros": macro_rows,
        "library": library, "slew": slew, "clock_cells": len(clock_cells),
        "netlist": str(netlist.path), "clock_roots": sorted(sinks),
    }


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1000:.2f}"


def clock_name(rate, period_ns):
    base = 1e9 / period_ns
    for name, frequency in (("clk_sys", base), ("div2", base / 2), ("div4", base / 4), ("rx_clk", 1e9 / 1.2213)):
        if abs(rate - frequency) < 0.02 * frequency:
            return name
    return f"{rate / 1e6:.0f} MHz"


POWER_ROWS = (
    ("SRAM macros, Liberty part (estimate)", "dynamic", "SRAM macros, Liberty part"),
    ("SRAM macros, fixed addition", "dynamic", "SRAM macros, fixed addition"),
    ("clock gates", "dynamic", "clock gates"),
    ("clock tree buffers and inverters", "dynamic", "clock tree cells"),
    ("register clock pins", "dynamic", "register clock pins"),
    ("registers, data side", "dynamic", "registers, data side"),
    ("combinational logic", "dynamic", "logic"),
    ("data buffers and inverters", "dynamic", "buffers and inverters (data)"),
    ("hold and delay cells", "dynamic", "hold and delay cells"),
)


def power_table(result, port_power):
    figures = result["figures"]
    total = figures["power_mw"] / 1000
    rows = []
    summed = 0.0
    for label, part, key in POWER_ROWS:
        value = result[part][key]
        summed += value
        rows.append([label, mw(value), f"{100 * value / total:.1f}"])
    leakage = sum(result["leakage"].values())
    summed += leakage
    rows.append(["standard cell leakage", mw(leakage), f"{100 * leakage / total:.1f}"])
    if result["partitions"]:
        partitions = result["partitions"] * port_power
        summed += partitions
        rows.append([f"partitions ({result['partitions']} x {port_power * 1000:.2f})", mw(partitions),
                     f"{100 * partitions / total:.1f}"])
    rest = total - summed
    if abs(rest) > 1e-5:
        fail(f"{result['level']}: the groups miss sign-off's total by {rest * 1000:.4f} mW")
    rows.append(["rest (rounding)", f"{rest * 1000:.4f}", ""])
    rows.append(["**sign-off total**", f"**{figures['power_mw']:.2f}**", "100.0"])
    return rows


def bank_saving(row, duty, library, slew, period_ns, banks):
    gate = gate_power(library, duty, row["rate"], slew) * banks
    return row["clock_w"] * (1 - duty) - gate, gate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder holding signoff/<level>")
    parser.add_argument("--release", required=True, help="checkout holding signoff/<level>.limits.toml")
    parser.add_argument("--duty", help="log of the enable duty monitor on the workload; without it only the power "
                        "and cell tables are written, since the candidate banks are named as in release 1.1's RTL")
    parser.add_argument("--run", default="G4")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    duty = read_duty(args.duty) if args.duty else {}
    results = {level: analyse(args.build, args.release, level, duty) for level in LEVELS}
    port, top = results["orewa_port"], results["orewa_xc"]
    port_power = port["figures"]["power_mw"] / 1000
    copies = top["partitions"]
    period = top["figures"]["period_clk_sys_ns"]
    sources = {level: f"``signoff/{level}/power/instances.tsv``, ``report.json``, ``activity/activity.tcl``, "
               f"``layout/final.v``, ``signoff/{level}.limits.toml``" for level in LEVELS}
    out = []

    # Power by group
    for level in LEVELS:
        result = results[level]
        out.append(list_table(
            f"Power of the {level} at TT on the workload, run {args.run} (mW, share in %), from {sources[level]}",
            ["group", "mW", "%"], power_table(result, port_power)))

    # Cells by kind
    rows = []
    for kind in KINDS:
        rows.append([kind, str(port["cells"][kind]), str(top["cells"][kind])])
    rows.append(["**standard cells**", *(str(sum(count for kind, count in results[level]["cells"].items()
                                                  if kind not in ("SRAM macros", "partitions"))) for level in LEVELS)])
    # Sign-off counts standard cells only
    for level in LEVELS:
        placed = results[level]["figures"].get("placed_cells")
        counted = sum(count for kind, count in results[level]["cells"].items() if kind not in ("SRAM macros", "partitions"))
        if placed != counted:
            fail(f"{level}: {counted} standard cells counted, report.json has {placed}")
    out.append(list_table(
        f"Placed cells by kind, run {args.run}, from ``signoff/<level>/layout/final.v``",
        ["kind", "orewa_port", "orewa_xc"], rows))

    if not args.duty:
        header = (f".. Generated by scripts/power_breakdown.py from run {args.run}'s sign-off build;\n"
                  ".. rerun it rather than edit these tables.\n\n")
        Path(args.output).write_text(header + "\n".join(out))
        summary = {"port_mw": port_power * 1000, "top_mw": top["figures"]["power_mw"],
                   "port_cells": dict(port["cells"]), "top_cells": dict(top["cells"])}
        print(json.dumps(summary, indent=1))
        return 0

    # Candidate banks
    rows = []
    savings = {"orewa_port": 0.0, "orewa_xc": 0.0}
    covered = set()
    for level, pattern, key in CANDIDATES:
        result = results[level]
        if key not in duty:
            fail(f"no duty measured for {key}")
        matched = defaultdict(list)
        for bank, row in result["banks"].items():
            for flop in row["flops"]:
                match = re.match(pattern, FLOP_NAME.match(flop).group(1))
                if match:
                    matched[match.group(1)].append((bank, flop))
        if not matched:
            fail(f"{level}: no registers match {pattern}")
        banks = sorted({bank for members in matched.values() for bank, flop in members})
        covered.update((level, bank) for bank in banks)
        rows_of = [result["banks"][bank] for bank in banks]
        bits = sum(len(members) for members in matched.values())
        clock_w = sum(row["clock_w"] for row in rows_of)
        merged = {"clock_w": clock_w, "rate": rows_of[0]["rate"]}
        value = duty[key]
        saving, gate = bank_saving(merged, value, result["library"], result["slew"], period, len(matched))
        change = max(row["change"] for row in rows_of)
        muxes = sum(row["muxes"] for row in rows_of)
        weight = copies if level == "orewa_port" else 1
        savings[level] += max(saving, 0.0)
        rows.append([f"{level} ``{key}``", clock_name(merged["rate"], period), f"{len(matched)} x {bits // len(matched)}",
                     f"{100 * value:.1f}", f"{100 * change:.1f}", mw(clock_w), f"{gate * 1000:.3f}", mw(saving),
                     mw(saving * weight), str(muxes)])
    out.append(list_table(
        f"Enable banks, run {args.run}: clock pin power from ``instances.tsv`` and Liberty, duty from the monitor "
        "on the workload",
        ["bank", "clock", "banks x bits", "duty %", "bits change %", "clock pins mW", "gates mW", "saving mW",
         "saving, all copies mW", "hold muxes"], rows))

    # Other enable banks
    rows = []
    for level in LEVELS:
        for bank, row in sorted(results[level]["banks"].items(), key=lambda item: -item[1]["clock_w"]):
            if (level, bank) in covered or len(row["flops"]) < BANK_BITS:
                continue
            rows.append([f"{level} ``{bank}``", clock_name(row["rate"], period), str(len(row["flops"])),
                         f"{100 * row['change']:.1f}", mw(row["clock_w"]), str(row["muxes"])])
    out.append(list_table(
        f"Other enable banks of {BANK_BITS} bits or more, run {args.run} (duty not measured)",
        ["bank", "clock", "bits", "bits change %", "clock pins mW", "hold muxes"], rows))

    # Macros
    rows = []
    macro_saving = {"orewa_port": 0.0, "orewa_xc": 0.0}
    for level in LEVELS:
        for row in results[level]["macros"]:
            gate = gate_power(results[level]["library"], row["duty"], row["rate"], results[level]["slew"])
            saving = row["clock_w"] * (1 - row["duty"]) - gate
            macro_saving[level] += max(saving, 0.0)
            rows.append([f"{level} ``{row['name']}``", f"{row['clock']} ({clock_name(row['rate'], period)})",
                         "/".join(row["enables"]), f"{100 * row['duty']:.1f}", mw(row["liberty_w"]),
                         mw(row["clock_w"]), mw(row["fixed_w"]), mw(saving)])
    out.append(list_table(
        f"SRAM clock pins against their enables, run {args.run} (estimates, typical-only views)",
        ["macro", "clock", "enable", "duty %", "Liberty mW", "clock pin mW", "fixed mW", "saving if gated mW"], rows))

    # Where a tenth could come from
    total = top["figures"]["power_mw"] / 1000
    goal = total * 0.1
    flops = savings["orewa_xc"] + copies * savings["orewa_port"]
    srams = macro_saving["orewa_xc"] + copies * macro_saving["orewa_port"]
    fixed = top["dynamic"]["SRAM macros, fixed addition"] + copies * port["dynamic"]["SRAM macros, fixed addition"]
    def both(part, key):
        return top[part][key] + copies * port[part][key]

    leakage = sum(top["leakage"].values()) + copies * sum(port["leakage"].values())
    rows = [
        ["SRAM clock pins (estimate)", mw(both("dynamic", "SRAM macros, Liberty part")), mw(srams),
         "each macro clock gated by its enable"],
        ["SRAM fixed addition", mw(fixed), "0", "fixed by the limits"],
        ["register clock pins", mw(both("dynamic", "register clock pins")), mw(flops), "the banks above gated"],
        ["clock tree buffers and inverters", mw(both("dynamic", "clock tree cells")), "not estimated",
         "gated subtrees switch less"],
        ["data buffers and inverters", mw(both("dynamic", "buffers and inverters (data)")), "not estimated", ""],
        ["hold and delay cells", mw(both("dynamic", "hold and delay cells")), "not estimated", ""],
        ["registers data side, logic, clock gates, leakage",
         mw(both("dynamic", "registers, data side") + both("dynamic", "logic") + both("dynamic", "clock gates") + leakage),
         "not estimated", ""],
        ["**estimated**", "", f"**{mw(srams + flops)}**", f"{100 * (srams + flops) / total:.1f} % of the total"],
        ["**a tenth**", "", f"**{mw(goal)}**", f"to reach {mw(total - goal)} mW"],
    ]
    out.append(list_table(f"Where a tenth of {total * 1000:.1f} mW could come from, all levels, run {args.run}",
                          ["group", "mW now", "saving mW", "how"], rows))

    header = (f".. Generated by scripts/power_breakdown.py from run {args.run}'s sign-off build;\n"
              ".. rerun it rather than edit these tables.\n\n")
    Path(args.output).write_text(header + "\n".join(out))
    summary = {
        "port_mw": port_power * 1000, "top_mw": total * 1000, "goal_mw": goal * 1000,
        "bank_saving_mw": flops * 1000, "sram_saving_mw": srams * 1000, "fixed_mw": fixed * 1000,
        "port_cells": dict(port["cells"]), "top_cells": dict(top["cells"]),
    }
    print(json.dumps(summary, indent=1))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL  {error}", file=sys.stderr)
        sys.exit(1)
