#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_table.py : pad table and pin timing of sqm_chip
# ---------------------------------------------------------------------------
import argparse
import difflib
import re
import sys
import textwrap

TOP = "sqm_chip"

# Offset from the placement point of a master point (x, y), by orientation
ORIENT = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
SIDES = ["west", "south", "east", "north"]
DOMAINS = {"vdd": "core", "vss": "core", "iovdd": "I/O", "iovss": "I/O"}
DOMAIN_POWER = {"core": "vdd", "I/O": "iovdd"}

# Function of each port in functional mode and in test mode (test_mode = 1),
# as doc/interface.rst and the scan plan give them. {bit} is the bit number.
FUNCTIONS = {
    "clk":       ("core clock", "scan clock of every domain"),
    "rst_n":     ("chip reset, active low", "chip reset, synchronizers bypassed"),
    "epoch":     ("epoch pulse", "same"),
    "ring_clk":  ("register ring clock", "unused, clk takes its place"),
    "ring_din":  ("register ring data in", "same"),
    "ring_load": ("register ring load strobe", "same"),
    "ring_dout": ("register ring data out", "same"),
    "test_mode": ("held at 0", "held at 1"),
    "scan_en":   ("held at 0", "scan shift enable"),
    "adc_clk":   ("sample clock from the ADC", "unused, clk takes its place"),
    "adc_i":     ("I sample bit {bit}", "scan input of chain {bit}"),
    "adc_q":     ("Q sample bit {bit}", "same"),
    "rd_clk":    ("readout clock, clk divided by 2", "same"),
    "rd_valid":  ("readout word valid", "same"),
    "rd_first":  ("readout header word", "same"),
    "rd_data":   ("readout word bit {bit}", "scan output of chain {bit}"),
    "VDD":       ("core supply", "same"),
    "VSS":       ("core ground", "same"),
    "IOVDD":     ("I/O supply", "same"),
    "IOVSS":     ("I/O ground", "same"),
}
SCAN_BITS = range(8)


def fail(message):
    print(f"pin_table: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_rtl(path):
    """Ports of the top, and the pad cell and port of every pad instance."""
    text = strip_comments(open(path).read())
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {TOP} in {path}")
    ports, direction, width = {}, None, None
    for part in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)?\s*(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", part)
        if not match:
            fail(f"cannot read port '{part.strip()}' of {path}")
        if match.group(1):
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        if width:
            for bit in range(min(width), max(width) + 1):
                ports[f"{match.group(4)}[{bit}]"] = direction
        else:
            ports[match.group(4)] = direction
    pads = {}
    for match in re.finditer(r"\b(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\((.*?)\)\s*;", text, re.S):
        port = re.search(r"\.pad\s*\(\s*([\w\[\]]+)\s*\)", match.group(3))
        pads[match.group(2)] = {"cell": match.group(1), "port": port.group(1) if port else None}
    return ports, pads


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
def read_def(path):
    """Die, pad placements and the supply net of each supply pin pattern."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = {}
    for statement in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match and match.group(2).startswith("sg13g2_IOPad"):
            placed[match.group(1)] = {"cell": match.group(2), "x": int(match.group(3)) / units,
                                      "y": int(match.group(4)) / units, "orient": match.group(5)}
    supply_nets = {}
    start = text.find("\nSPECIALNETS")
    if start >= 0:
        special = text[start:text.index("\nEND SPECIALNETS", start)]
        for match in re.finditer(r"-\s+(\S+)((?:\s*\([^)]*\))+)", special):
            for pin in re.findall(r"\(\s*\*\s+(\S+)\s*\)", match.group(2)):
                supply_nets[pin] = match.group(1)
    return die, placed, supply_nets


def read_lef(path):
    """Size of each pad master and the rectangles of each of its pins."""
    masters, master, pin = {}, None, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = masters.setdefault(words[1], {"size": None, "pins": {}})
        elif master is None:
            continue
        elif words[:1] == ["SIZE"]:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = master["pins"].setdefault(words[1], [])
        elif words[:1] == ["END"] and pin is not None and len(words) == 2 and words[1] in master["pins"]:
            pin = None
        elif words[:1] == ["OBS"]:
            pin = None
        elif words[:1] == ["RECT"] and pin is not None:
            pin.append(tuple(float(value) for value in words[1:5]))
    return masters


def read_liberty(path):
    """Bond pin, its supply and its drive for every pad cell, and the voltages."""
    text = open(path).read()
    voltages = {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text)}
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*(\w+)\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        cell = {"pin": None, "power": None, "drive": None, "capacitance": None}
        for match in re.finditer(r"\b(pg_pin|pin)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            if "is_pad : true" not in match.group(3):
                continue
            cell["pin"] = match.group(2)
            if match.group(1) == "pg_pin":
                cell["power"] = match.group(2)
            else:
                power = re.search(r"related_power_pin\s*:\s*(\w+)", match.group(3))
                drive = re.search(r"drive_current\s*:\s*([\d.]+)", match.group(3))
                load = re.search(r"\bcapacitance\s*:\s*([\d.]+)", match.group(3))
                cell["power"] = power.group(1) if power else None
                cell["drive"] = float(drive.group(1)) if drive else None
                cell["capacitance"] = float(load.group(1)) if load else None
        cells[name] = cell
    return voltages, cells


# ---------------------------------------------------------------------------
# Pads
# ---------------------------------------------------------------------------
def bond_centre(place, master, pin):
    """Centre of the pin's strip along the pad's outer edge, in the die."""
    strips = [rect for rect in master["pins"].get(pin, []) if rect[1] == 0.0]
    if not strips:
        fail(f"{place['cell']} has no shape of pin {pin} on its outer edge")
    x0, y0, x1, y1 = strips[0]
    width, height = master["size"]
    x, y = ORIENT[place["orient"]]((x0 + x1) / 2, (y0 + y1) / 2, width, height)
    return place["x"] + x, place["y"] + y


def side_of(x, y, die):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def counterclockwise(pad):
    """West from north to south, south from west to east, east from south
    to north, north from east to west."""
    order = SIDES.index(pad["side"])
    along = {"west": -pad["y"], "south": pad["x"], "east": pad["y"], "north": -pad["x"]}[pad["side"]]
    return order, along


def function(signal, test):
    base, _, bit = signal.partition("[")
    bit = bit.rstrip("]")
    func_text, test_text = FUNCTIONS.get(base, (None, None))
    if func_text is None:
        fail(f"no function is known for port {signal}")
    if base in ("adc_i", "rd_data") and bit and int(bit) not in SCAN_BITS:
        test_text = "same"
    return (test_text if test else func_text).format(bit=bit)


def build_pads(args):
    ports, rtl_pads = read_rtl(args.rtl)
    die, placed, supply_nets = read_def(args.def_file)
    masters = read_lef(args.pad_lef)
    voltages, cells = read_liberty(args.pad_lib)

    # Supply nets may have chip ports of their own, which are no signals.
    ports = {port: way for port, way in ports.items() if port not in supply_nets.values()}
    if set(placed) != set(rtl_pads):
        fail(f"pads of the RTL and the layout differ: {sorted(set(placed) ^ set(rtl_pads))}")
    pad_ports = [pad["port"] for pad in rtl_pads.values() if pad["port"]]
    if sorted(pad_ports) != sorted(ports):
        fail(f"ports without a pad or pads on no port: {sorted(set(pad_ports) ^ set(ports))}")

    pads = []
    for name, place in placed.items():
        if place["cell"] != rtl_pads[name]["cell"]:
            fail(f"{name} is {rtl_pads[name]['cell']} in the RTL and {place['cell']} in the layout")
        cell = cells.get(place["cell"])
        if cell is None or cell["pin"] is None:
            fail(f"the pad library has no bond pin for {place['cell']}")
        x, y = bond_centre(place, masters[place["cell"]], cell["pin"])
        port = rtl_pads[name]["port"]
        domain = DOMAINS[cell["power"]]
        if port:
            direction = {"input": "in", "output": "out"}[ports[port]]
            signal = port
        else:
            direction = "supply"
            signal = supply_nets.get(cell["pin"])
            if signal is None:
                fail(f"no supply net joins pin {cell['pin']} of {name}")
        pads.append({
            "instance": name, "cell": place["cell"], "x": x, "y": y, "side": side_of(x, y, die),
            "signal": signal, "direction": direction,
            "func": function(signal, False), "test": function(signal, True),
            "drive": f"{cell['drive']:g} mA" if cell["drive"] and direction == "out" else "",
            "capacitance": cell["capacitance"] if direction == "in" else None,
            "domain": f"{domain}, {voltages[DOMAIN_POWER[domain]]:g} V",
        })
    pads.sort(key=counterclockwise)
    for number, pad in enumerate(pads, 1):
        pad["number"] = number
    return die, pads


# ---------------------------------------------------------------------------
# Board timing from the functional constraints
# ---------------------------------------------------------------------------
def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def match_ports(pattern, ports):
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    return [port for port in ports if regex.match(port)]


PORTS = re.compile(r"(?:\$(\w+)|\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]|\[(all_inputs|all_outputs)\])\s*$")


def port_list(argument, variables, ports):
    """Ports of a trailing $variable, [get_ports ...], [all_inputs] or [all_outputs]."""
    found = PORTS.search(argument)
    if not found:
        return []
    variable, braced, plain, every = found.groups()
    if variable:
        return variables.get(variable, [])
    if every:
        way = "input" if every == "all_inputs" else "output"
        return [port for port, direction in ports.items() if direction == way]
    return [port for pattern in (braced or plain).split() for port in match_ports(pattern, ports)]


def read_sdc(path, ports):
    clocks, delays, load, held = {}, {}, None, {}
    variables = {}
    for line in sdc_commands(path):
        target = port_list(line, variables, ports)
        if line.startswith("set ") and "get_ports" in line:
            variables[line.split()[1]] = target
        elif line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line).group(1)
            clocks[name] = {"period": re.search(r"-period\s+(\S+)", line).group(1), "ports": target}
        elif line.startswith("create_generated_clock"):
            name = re.search(r"-name\s+(\S+)", line).group(1)
            divide = re.search(r"-divide_by\s+(\d+)", line)
            source = re.search(r"-source\s+\[get_(?:ports|pins)\s+([^\]\s]+)\]", line)
            pin = re.search(r"\[get_pins\s+([^\]\s]+)\]\s*$", line)
            clocks[name] = {"divide": int(divide.group(1)) if divide else 1, "ports": target,
                            "source": source.group(1) if source else None, "pin": pin.group(1) if pin else None}
        elif line.startswith(("set_input_delay", "set_output_delay")):
            clock = re.search(r"-clock\s+(\S+)", line).group(1)
            value = re.search(r"\s(-?[\d.]+)\s", line + " ").group(1)
            sides = [side for side in ("min", "max") if f"-{side}" in line] or ["min", "max"]
            for port in target:
                entry = delays.setdefault(port, {"clock": clock})
                for side in sides:
                    entry[side] = value
        elif line.startswith("set_load"):
            load = re.search(r"set_load\s+(\S+)", line).group(1)
        elif line.startswith("set_case_analysis"):
            value = line.split()[1]
            for port in target:
                held[port] = value
    return clocks, delays, load, held


def read_interface(path):
    """Timing column of the port table of doc/interface.rst, by port."""
    rows, current = {}, None
    for line in open(path):
        match = re.match(r"``([\w\[\]:]+)``\s+(in|out)\s+\w+\s+\S+\s+(.*)$", line.rstrip())
        if match:
            current = match.group(1)
            rows[current] = match.group(3).strip()
        elif current and re.match(r"\s{20,}\S", line):
            rows[current] += " " + line.strip()
        else:
            current = None
    return rows


def bus_names(names):
    """adc_i[0] to adc_i[7] as adc_i[7:0], and scalars as they are."""
    groups = {}
    for name in names:
        base, _, bit = name.partition("[")
        groups.setdefault(base, []).append(int(bit.rstrip("]")) if bit else None)
    out = []
    for base, bits in groups.items():
        if bits == [None]:
            out.append(base)
        else:
            out.append(f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
    return ", ".join(f"``{name}``" for name in out)


def timing_rows(args, ports):
    clocks, delays, load, held = read_sdc(args.sdc, ports)
    interface = read_interface(args.interface)
    rows = []

    # Clocks into the chip, and the forwarded readout clock
    for name, clock in clocks.items():
        if "period" in clock and clock["ports"]:
            rows.append((bus_names(clock["ports"]), "own", f"period {clock['period']} ns"))
    for name, clock in clocks.items():
        if "divide" in clock and clock["ports"]:
            divide, source = clock["divide"], clock["source"]
            while source not in ports:
                master = next((other for other in clocks.values() if other.get("pin") == source), None)
                if master is None:
                    fail(f"no clock of {args.sdc} drives {source}")
                divide, source = divide * master["divide"], master["source"]
            rows.append((bus_names(clock["ports"]), "output",
                         f"``{source}`` divided by {divide}, into {load} pF"))

    # Inputs and outputs against a clock, grouped by equal figures
    forwarded = {name for name, clock in clocks.items() if "divide" in clock and clock["ports"]}
    groups = {}
    for port in ports:
        entry = delays.get(port)
        if entry is None or "max" not in entry or port in [p for c in clocks.values() for p in c["ports"]]:
            continue
        if entry["min"] == entry["max"]:
            continue
        groups.setdefault((ports[port], entry["clock"], entry["min"], entry["max"]), []).append(port)
    for (way, clock, low, high), names in groups.items():
        if way == "input":
            text = f"may change {low} to {high} ns after a rising edge, and is captured at the next one"
        else:
            text = (f"captured by the board at the next rising edge, with {high} ns of setup and {low} ns "
                    f"of hold, into {load} pF")
        reference = f"``{clock}`` rising" + (" at the pins" if clock in forwarded else "")
        rows.append((bus_names(names), reference, text))

    # Asynchronous and static inputs
    values = {}
    for port in ports:
        if port in held:
            values.setdefault(held[port], []).append(port)
    for value, names in values.items():
        rows.append((bus_names(names), "static", f"held at {value} in functional mode"))
    for port in ("rst_n", "epoch"):
        if port not in interface:
            fail(f"{args.interface} gives no timing for {port}")
        rows.append((bus_names([port]), "asynchronous", interface[port]))
    return rows


# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{value:<{width}}" for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def document(args):
    die, pads = build_pads(args)
    ports, _ = read_rtl(args.rtl)
    signals = [pad for pad in pads if pad["direction"] != "supply"]
    supplies = {}
    for pad in pads:
        if pad["direction"] == "supply":
            supplies[pad["signal"]] = supplies.get(pad["signal"], 0) + 1
    inputs = {pad["capacitance"] for pad in pads if pad["capacitance"] is not None}
    drives = sorted({pad["drive"] for pad in pads if pad["drive"]})

    counts = ", ".join(f"{supplies[net]} {net}" for net in ("VDD", "VSS", "IOVDD", "IOVSS") if net in supplies)
    lines = [
        ".. ---------------------------------------------------------------------------",
        ".. pins.rst : pads of sqm_chip and the board timing at its pins",
        ".. ---------------------------------------------------------------------------",
        ".. Generated by flow/pin_table.py (make pins) from the placed layout",
        ".. (2_floorplan.def), rtl/sqm_chip.sv, constraints/func.sdc and",
        ".. doc/interface.rst. Change those and run make pins, never this file.",
        "",
        "=============",
        "sqm_chip pins",
        "=============",
        "",
        "1 Pads",
        "======",
        "",
    ]
    paragraphs = [
        f"The die of sqm_chip measures {(die[2] - die[0]) / 1000:.2f} x {(die[3] - die[1]) / 1000:.2f} mm and "
        f"carries {len(pads)} pads, {len(signals)} for signals and {len(pads) - len(signals)} for supplies "
        f"({counts}). Pad 1 is the northernmost pad of the west side, and the numbers run counterclockwise. "
        "The coordinates are those of the centre of each pad's bond pin, the strip along the pad's outer "
        "edge, with the origin at the south-west corner of the die.",
        "Test mode is entered with ``test_mode`` at 1. Scan data then enters on ``adc_i[7:0]`` and leaves "
        "on ``rd_data[7:0]``, and ``scan_en`` selects shift. "
        f"Output pads drive {' or '.join(drives)}, and input pads present "
        f"{', '.join(f'{value:.2f}' for value in sorted(inputs))} pF at the typical corner. Every signal pad "
        "is powered from the I/O supply on its pad side and from the core supply on its core side.",
        "The pads are listed below.",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 79) + [""]
    header = ["No.", "Side", "x (um)", "y (um)", "Pad cell", "Signal", "Dir", "Function", "Test mode",
              "Drive", "Supply"]
    rows = [[str(pad["number"]), pad["side"], f"{pad['x']:.1f}", f"{pad['y']:.1f}", f"``{pad['cell']}``",
             f"``{pad['signal']}``", pad["direction"], pad["func"], pad["test"], pad["drive"] or "-",
             pad["domain"]] for pad in pads]
    lines += table(header, rows)
    lines += [
        "",
        "2 Timing at the pins",
        "====================",
        "",
    ]
    lines += textwrap.wrap("The board must meet the figures below at the pins in functional mode. They are "
                           "those of ``constraints/func.sdc``, and the pulse lengths of the asynchronous "
                           "inputs are those of ``doc/interface.rst``, section 1.", 79) + [""]
    lines += table(["Pins", "Reference", "Requirement"], timing_rows(args, ports))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the pad table doc/pins.rst.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--pad-lef", required=True)
    parser.add_argument("--pad-lib", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="file to write")
    target.add_argument("--check", help="file that must equal a fresh table")
    args = parser.parse_args()

    text = document(args)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"pin_table: wrote {args.out}")
        return 0
    committed = open(args.check).read()
    if committed == text:
        print(f"pin_table: {args.check} equals a fresh table")
        return 0
    diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), args.check, "fresh table", lineterm="")
    for line in list(diff)[:40]:
        print(line)
    print(f"pin_table: {args.check} differs from a fresh table, run make pins")
    return 1


if __name__ == "__main__":
    sys.exit(main())
