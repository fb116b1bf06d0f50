#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py : hand-off views read back against the chip's ports
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scripts", "views_check.tcl")
SUPPLY_USE = {"sg13g2_IOPadVdd": "POWER", "sg13g2_IOPadIOVdd": "POWER",
              "sg13g2_IOPadVss": "GROUND", "sg13g2_IOPadIOVss": "GROUND"}
CHECK_ROLES = {"setup", "hold", "recovery", "removal"}
OUTPUT_ROLES = {"Reg Clk to Q", "rising_edge", "falling_edge"}


class Report:
    def __init__(self, view):
        self.view = view
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {self.view:<6} {name:<20} {detail}")
        self.failures += not passed

    def note(self, text):
        print(f"note  {self.view:<6} {text}")


def short(names, count=6):
    names = sorted(names)
    text = " ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
def expand(names, width):
    if width is None:
        return list(names)
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]


def rtl_ports(path, top="sqm_chip"):
    """Bits of the top module's ANSI port list, with their directions."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"check_views: no module {top} in {path}")
    ports, direction, width = {}, None, None
    for part in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)?\s*(?:logic|wire|reg|var)?\s*(?:signed\s*)?"
                         r"(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", part)
        if not match:
            raise SystemExit(f"check_views: cannot read port '{part.strip()}' of {path}")
        if match.group(1):
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        for bit in expand([match.group(4)], width):
            ports[bit] = direction
    return ports


def netlist_ports(path, top="sqm_chip"):
    """Bits of the top module's port declarations in a flat netlist."""
    text = open(path).read()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        raise SystemExit(f"check_views: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        names = [name.strip() for name in match.group(4).split(",")]
        for bit in expand(names, width):
            ports[bit] = match.group(1)
    return ports


def chip_ports(args, report, supplies):
    rtl = rtl_ports(args.rtl)
    netlist = netlist_ports(args.netlist)
    rtl = {name: way for name, way in rtl.items() if name not in supplies}
    netlist = {name: way for name, way in netlist.items() if name not in supplies}
    differ = {name for name in set(rtl) | set(netlist) if rtl.get(name) != netlist.get(name)}
    report.item("ports", not differ,
                f"{len(rtl)} signal ports in the RTL top and the routed netlist"
                + (f", differing: {short(differ)}" if differ else ""))
    return rtl


# ---------------------------------------------------------------------------
# Layout tool
# ---------------------------------------------------------------------------
def read_back(args, kind, view, extra=None):
    """Has the layout tool read the view, and returns the facts it lists."""
    os.makedirs(args.work, exist_ok=True)
    stem = os.path.join(args.work, f"check_{kind}_{os.path.basename(view)}")
    environment = dict(os.environ, CHECK_KIND=kind, CHECK_VIEW=os.path.abspath(view),
                       CHECK_FACTS=stem + ".tsv", **(extra or {}))
    with open(stem + ".log", "w") as log:
        result = subprocess.run(shlex.split(args.tool) + [SCRIPT], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    text = open(stem + ".log").read()
    failed = re.findall(r"^(?:VIEWS|FLOW)-FAIL: (.*)$", text, re.M)
    if result.returncode or failed or not os.path.exists(stem + ".tsv"):
        print(f"FAIL  {kind:<6} {'read back':<20} the layout tool could not read {view}"
              + (f": {failed[0]}" if failed else f", see {stem}.log"))
        return None
    facts = []
    for line in open(stem + ".tsv"):
        facts.append(line.rstrip("\n").split("\t"))
    print(f"PASS  {kind:<6} {'read back':<20} {os.path.basename(view)} read by the layout tool")
    return facts


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
def read_pads(path):
    """Die, core, routing layers and the bond pin strips of every pad."""
    layout = {"layers": [], "pads": {}}
    for words in (line.rstrip("\n").split("\t") for line in open(path)):
        if words[0] in ("die", "core"):
            layout[words[0]] = tuple(int(value) for value in words[1:5])
        elif words[0] == "dbu":
            layout["dbu"] = int(words[1])
        elif words[0] == "layer":
            layout["layers"].append(words[1])
        elif words[0] == "pad":
            name, master, kind, net, layer = words[1:6]
            pad = layout["pads"].setdefault(name, {"master": master, "kind": kind, "net": net, "strips": {}})
            pad["strips"][layer] = tuple(int(value) for value in words[6:10])
    return layout


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def check_lef(args):
    report = Report("lef")
    layout = read_pads(args.pads)
    pads = layout["pads"]
    supplies = {pad["net"]: SUPPLY_USE[pad["master"]] for pad in pads.values() if pad["kind"] == "supply"}
    ports = chip_ports(args, report, supplies)
    facts = read_back(args, "lef", args.view)
    if facts is None:
        return 1

    scale = layout["dbu"] / int(next(words[1] for words in facts if words[0] == "dbu"))
    pins, shapes, obstructions, macro = {}, {}, {}, None
    for words in facts:
        if words[0] == "macro":
            macro = (words[2], round(int(words[3]) * scale), round(int(words[4]) * scale))
        elif words[0] == "pin":
            pins[words[1]] = (words[2], words[3])
        elif words[0] == "shape":
            box = tuple(round(int(value) * scale) for value in words[4:8])
            shapes.setdefault(words[1], []).append((words[3], box))
        elif words[0] == "obs":
            box = tuple(round(int(value) * scale) for value in words[2:6])
            obstructions.setdefault(words[1], []).append(box)

    # Outline
    die, unit = layout["die"], layout["dbu"]
    size = (die[2] - die[0], die[3] - die[1])
    kind, width, height = macro
    report.item("outline", (width, height) == size and kind == "BLOCK",
                f"{kind} of {width / unit:.2f} x {height / unit:.2f} um, die {size[0] / unit:.2f} x {size[1] / unit:.2f} um")

    # Signal pins against the ports
    signal_pins = {name: use for name, use in pins.items() if use[1] not in ("POWER", "GROUND")}
    missing = set(ports) - set(signal_pins)
    extra = set(signal_pins) - set(ports)
    turned = {name for name in set(ports) & set(signal_pins) if signal_pins[name][0].lower() != ports[name]}
    detail = f"{len(signal_pins)} signal pins for {len(ports)} ports"
    for label, names in (("missing", missing), ("not ports", extra), ("wrong direction", turned)):
        if names:
            detail += f", {label}: {short(names)}"
    report.item("signal pins", not (missing or extra or turned), detail)

    # Supply pins against the supply pads
    supply_pins = {name: use for name, use in pins.items() if use[1] in ("POWER", "GROUND")}
    wrong = {name for name in set(supplies) | set(supply_pins)
             if supplies.get(name) != (supply_pins.get(name) or ("", ""))[1]}
    report.item("supply pins", not wrong,
                f"{short(supply_pins)} for the supply pads of {short(supplies)}"
                + (f", wrong or missing: {short(wrong)}" if wrong else ""))

    # Every pin shape on its own pad's bond pin, and one pin on every pad
    covered, stray = {}, []
    for name, pin_shapes in shapes.items():
        for layer, box in pin_shapes:
            owners = [pad_name for pad_name, pad in pads.items()
                      if pad["net"] == name and layer in pad["strips"] and inside(box, pad["strips"][layer])]
            if owners:
                covered.setdefault(owners[0], []).append(name)
            else:
                stray.append(f"{name} on {layer}")
    bare = [pad_name for pad_name in pads if pad_name not in covered]
    doubled = [pad_name for pad_name, names in covered.items() if len(names) > 1]
    detail = f"{sum(len(names) for names in covered.values())} pin shapes on {len(covered)} of {len(pads)} pads"
    for label, names in (("off their pads", stray), ("pads without a pin", bare), ("pads with several", doubled)):
        if names:
            detail += f", {label}: {short(names)}"
    report.item("bond pins", not (stray or bare or doubled) and len(pads) > 0, detail)

    # Obstructions over the chip inside the bond pins, on every routing layer
    strips = [strip for pad in pads.values() for strip in pad["strips"].values()]
    west, south = min(strip[0] for strip in strips), min(strip[1] for strip in strips)
    east, north = max(strip[2] for strip in strips), max(strip[3] for strip in strips)
    interior = (max(strip[2] for strip in strips if strip[0] == west),
                max(strip[3] for strip in strips if strip[1] == south),
                min(strip[0] for strip in strips if strip[2] == east),
                min(strip[1] for strip in strips if strip[3] == north))
    open_layers = [layer for layer in layout["layers"]
                   if not any(inside(interior, box) for box in obstructions.get(layer, []))]
    report.item("obstructions", not open_layers,
                f"{len(layout['layers']) - len(open_layers)} of {len(layout['layers'])} routing layers blocked "
                f"inside the bond pins" + (f", open: {short(open_layers)}" if open_layers else ""))
    return report.failures


# ---------------------------------------------------------------------------
# Liberty model
# ---------------------------------------------------------------------------
OBJECT = re.compile(r"\[get_(ports|pins|clocks) (?:\{([^}]*)\}|([^\]\s]+))\]")


def objects(text):
    """Kind and names of every get_ports, get_pins and get_clocks in a line."""
    return [(match.group(1), (match.group(2) or match.group(3)).split()) for match in OBJECT.finditer(text)]


def read_sdc_view(path):
    """Clocks and port delays of an SDC written by the layout tool."""
    clocks, delays = {}, {}
    for line in open(path):
        if line.startswith(("create_clock", "create_generated_clock")):
            name = re.search(r"-name (\S+)", line).group(1)
            found = objects(line)
            source = objects(line.split("-source", 1)[1])[0] if "-source" in line else None
            master = objects(line.split("-master_clock", 1)[1])[0] if "-master_clock" in line else None
            kind, names = found[-1] if found else (None, [None])
            clocks[name] = {"on_port": kind == "ports", "target": names[0],
                            "source": source[1][0] if source else None,
                            "master": master[1][0] if master else None}
        elif line.startswith(("set_input_delay", "set_output_delay")):
            found = dict(objects(line))
            for port in found.get("ports", []):
                delays.setdefault(port, set()).update(found.get("clocks", []))
    return clocks, delays


def clock_root(clocks, name, depth=0):
    """The chip port that a clock of the SDC comes from."""
    clock = clocks.get(name)
    if clock is None or depth > 8:
        return None
    if clock["source"] is None:
        return clock["target"] if clock["on_port"] else None
    master = clock["master"] or next((other for other, found in clocks.items()
                                      if found["target"] == clock["source"]), None)
    if master is None:
        return clock["source"]
    return clock_root(clocks, master, depth + 1)


def check_lib(args):
    report = Report("lib")
    pads = read_pads(args.pads)["pads"]
    ports = chip_ports(args, report, {pad["net"] for pad in pads.values() if pad["kind"] == "supply"})
    clocks, delays = read_sdc_view(args.sdc)
    facts = read_back(args, "lib", args.view)
    if facts is None:
        return 1

    pins = {words[1]: (words[2], words[3] == "1") for words in facts if words[0] == "pin"}
    arcs = {}
    for words in facts:
        if words[0] == "arc":
            arcs.setdefault(words[2], set()).add((words[1], words[3]))
    cell = next((words[1] for words in facts if words[0] == "cell"), None)
    report.item("cell", cell == "sqm_chip", f"cell {cell}")

    # Pins against the ports
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = {name for name in set(ports) & set(pins) if pins[name][0] != ports[name]}
    detail = f"{len(pins)} pins for {len(ports)} ports"
    for label, names in (("missing", missing), ("not ports", extra), ("wrong direction", turned)):
        if names:
            detail += f", {label}: {short(names)}"
    report.item("pins", not (missing or extra or turned), detail)

    # Clocks of the SDC are clock pins, and no other pin is one
    forwarded = {clock["target"] for clock in clocks.values() if clock["on_port"] and clock["source"]}
    expected = {clock["target"] for clock in clocks.values() if clock["on_port"]}
    flagged = {name for name, (_, is_clock) in pins.items() if is_clock}
    report.item("clock pins", expected == flagged,
                f"{short(flagged)} flagged, the SDC has clocks on {short(expected)}"
                + (f", differing: {short(expected ^ flagged)}" if expected != flagged else ""))

    # Every clocked port has its arcs from the clock pin of its clock
    lacking, counted = [], {"input": 0, "output": 0, "inout": 0}
    for port, port_clocks in sorted(delays.items()):
        if port in forwarded:
            continue
        roots = {clock_root(clocks, name) for name in port_clocks}
        for root in sorted(root or "?" for root in roots):
            found = {role for source, role in arcs.get(port, set()) if source == root}
            if ports.get(port) == "input":
                need = ({"setup", "hold"} <= found) or ({"recovery", "removal"} <= found)
            else:
                need = bool(found & OUTPUT_ROLES)
            if not need:
                lacking.append(f"{port} from {root}")
        counted[ports.get(port, "input")] += 1
    unclocked = sorted({source for port_arcs in arcs.values() for source, role in port_arcs
                        if (role in CHECK_ROLES or role in OUTPUT_ROLES) and not pins.get(source, ("", False))[1]})
    detail = f"{counted['input']} clocked inputs and {counted['output']} clocked outputs"
    if lacking:
        detail += f", without arcs: {short(lacking)}"
    if unclocked:
        detail += f", arcs from pins that are no clocks: {short(unclocked)}"
    report.item("arcs", not lacking and not unclocked, detail)
    for port in sorted(forwarded & set(delays)):
        report.note(f"{port} is a forwarded clock, so the model has it as a clock output without an arc")
    return report.failures


def clock_tree_delay(path, pin):
    """First late clock tree delay of a clock pin, as the Liberty text gives it."""
    text = open(path).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    block = text[start:text.find("pin(", start + 4)]
    match = re.search(r"max_clock_tree_path;.*?cell_rise\([^)]*\)\s*\{\s*values\(\"([-\d.eE]+)", block, re.S)
    return float(match.group(1)) if match else None


def check_corners(args):
    """The models' clock tree delays fall from slow through typical to fast."""
    report = Report("lib")
    delays = [(os.path.basename(path), clock_tree_delay(path, args.clock)) for path in args.views]
    ordered = all(delay is not None for _, delay in delays) and \
        all(first[1] > second[1] for first, second in zip(delays, delays[1:]))
    report.item("corners", ordered, ", ".join(f"{name} {delay}" for name, delay in delays)
                + f" ns of {args.clock} clock tree, slowest first")
    return report.failures


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
def check_spef(args):
    report = Report("spef")
    nets = 0
    with open(args.view) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
    facts = read_back(args, "spef", args.view, {"CHECK_NETLIST": os.path.abspath(args.netlist)})
    if facts is None:
        return 1
    counts = {}
    for words in facts:
        if words[0] == "count":
            pairs = words[1:]
            counts.update({pairs[index]: int(pairs[index + 1]) for index in range(0, len(pairs), 2)})
    others = [words[2] for words in facts if words[0] == "driver" and words[1] == "other"]
    passed = counts.get("other", 1) == 0 and counts.get("partial", 1) == 0 and counts.get("drivers") == counts.get(
        "unannotated")
    detail = (f"{nets} nets in {os.path.basename(args.view)}, {counts.get('unannotated')} drivers without "
              f"parasitics: {counts.get('pad')} on port nets joined to their pads, {counts.get('unloaded')} on nets "
              f"without a load, {counts.get('open')} on no net, {counts.get('other')} others; "
              f"{counts.get('partial')} partly annotated")
    if others:
        detail += f"; unannotated: {short(others)}"
    report.item("annotation", passed, detail)
    return report.failures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and checks them.")
    parser.add_argument("--tool", required=True, help="layout tool command line")
    parser.add_argument("--work", required=True, help="folder for the tool's logs and lists")
    views = parser.add_subparsers(dest="kind", required=True)

    lef = views.add_parser("lef")
    lef.add_argument("view")
    lef.add_argument("--pads", required=True)
    lef.add_argument("--rtl", required=True)
    lef.add_argument("--netlist", required=True)

    lib = views.add_parser("lib")
    lib.add_argument("view")
    lib.add_argument("--sdc", required=True)
    lib.add_argument("--pads", required=True)
    lib.add_argument("--rtl", required=True)
    lib.add_argument("--netlist", required=True)

    corners = views.add_parser("corners")
    corners.add_argument("views", nargs="+")
    corners.add_argument("--clock", default="clk")

    spef = views.add_parser("spef")
    spef.add_argument("view")
    spef.add_argument("--netlist", required=True)

    args = parser.parse_args()
    check = {"lef": check_lef, "lib": check_lib, "corners": check_corners, "spef": check_spef}[args.kind]
    failures = check(args)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
