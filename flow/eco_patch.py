#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_patch.py : change C6 mapped onto the spare cells of release 1.1
# ---------------------------------------------------------------------------
import argparse
import itertools
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import component_box, connectivity, read_def, read_lef_macros, read_settings

SPARE_NAMES = r"spare_(\d+)_(\w+?)_(\d+)$"
FLOP_NAMES = r"sg13g2_s?df"
REG = "u_core.u_reg_file."
STROBE_GATES = {"index_high_n", "request_live_n", "global_write_n", "request_write", "strobe_low_zero",
                "request_index_n", "step_ends_zero", "execute_n", "execute_index", "execute_index_n",
                "cancel_strobe", "cancel_strobe_root"}
# Lanes 0 and 2 lie east of the register file, lanes 1 and 3 west
BRANCH_LANES = [(0, 2), (1, 3)]
LANES = 4
CHANNELS_PER_LANE = 4


# ---------------------------------------------------------------------------
# Netlist of the routed DEF
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout, macros, functions):
        self.layout = layout
        self.macros = macros
        self.functions = functions
        self.components = layout["components"]
        self.pin_net, self.driver = connectivity(layout, macros)
        self.loads = {}
        for net, (pins, layers, points) in layout["nets"].items():
            for inst, pin in pins:
                if (inst, pin) != self.driver.get(net):
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def net(self, inst, pin):
        if (inst, pin) not in self.pin_net:
            raise SystemExit(f"eco: {inst}/{pin} is not connected in the start database")
        return self.pin_net[(inst, pin)]

    def flop(self, name):
        matches = [inst for inst in self.components
                   if inst.startswith(name + "$") and re.match(FLOP_NAMES, self.master(inst))]
        if len(matches) != 1:
            raise SystemExit(f"eco: register {name} matches {len(matches)} flops")
        return matches[0]

    def q(self, name):
        return self.net(self.flop(name), "Q")

    def function(self, net, leaves):
        """Truth table of a net over leaf nets, as one integer of 2**n bits."""
        count = 1 << len(leaves)
        full = (1 << count) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            values[leaf] = sum(((1 << block) - 1) << start for start in range(block, count, 2 * block))

        def value(name, depth=0):
            if name in values:
                return values[name]
            if depth > 40 or name not in self.driver:
                raise SystemExit(f"eco: net {name} depends on a net outside {leaves}")
            inst, pin = self.driver[name]
            master = self.master(inst)
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"eco: net {name} is driven by {master}/{pin}, which has no function")
            inputs = {term: value(self.net(inst, term), depth + 1)
                      for term in set(re.findall(r"[A-Za-z_]\w*", expression))}
            result = eval(expression, {}, inputs) & full
            values[name] = result
            return result

        return value(net)


def liberty_functions(path):
    functions, cell, pin = {}, None, None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = text
    return functions


def expect(netlist, net, leaves, rule, meaning):
    """Fails unless the net computes rule(*leaf values) over every input."""
    table = netlist.function(net, leaves)
    for index, bits in enumerate(itertools.product((0, 1), repeat=len(leaves))):
        bits = bits[::-1]
        if ((table >> index) & 1) != int(bool(rule(*bits))):
            raise SystemExit(f"eco: net {net} is not {meaning}")


# ---------------------------------------------------------------------------
# Change C6 as gates on nets of the start database
# ---------------------------------------------------------------------------
# A source is a net of the start database or ("gate", NAME) of a new gate.
def gate(name, cell, near, **pins):
    return {"name": name, "cell": cell, "near": near, "pins": pins}


def new(name):
    return ("gate", name)


def change_c6(netlist):
    gates, rewires = [], []
    cmd = {bit: netlist.q(f"{REG}command[{bit}]") for bit in list(range(16)) + list(range(32, 48))}
    first = netlist.q(f"{REG}first_command")
    global_q = netlist.q(f"{REG}decoded_global")
    write_q = netlist.q(f"{REG}decoded_write")
    engine_reset = netlist.q(f"{REG}engine_reset")
    step = [netlist.q(f"{REG}step[{bit}]") for bit in range(3)]
    request_load = netlist.q(f"{REG}u_sync_load.sync_second")
    request_holding = netlist.q(f"{REG}u_sync_holding.sync_second")
    status0 = netlist.flop(f"{REG}decoded_status[0]")
    status1 = netlist.flop(f"{REG}decoded_status[1]")
    write_flop = netlist.flop(f"{REG}decoded_write")
    value8 = netlist.flop(f"{REG}decoded_value[8]")
    value9 = netlist.flop(f"{REG}decoded_value[9]")

    # Nets of the start database that the patch reads, each checked for its
    # function: the decode step with a global address, the two valid
    # operations and the engine reset
    decode_global_n, write_n, read_n = "_006607_", "_006874_", "_006070_"
    engine_reset_n, engine_run = "_006634_", "net10347"
    index_low_zero, index_high_c_n, id_decode = "_006624_", "_006870_", "_006799_"
    index = [cmd[bit] for bit in range(32, 36)]
    expect(netlist, index_low_zero, index[:2], lambda a, b: not a and not b, "address bits 1:0 zero")
    expect(netlist, index_high_c_n, index, lambda a, b, c, d: not (c and d and not (a and b)),
           "not (address bits 3:2 set and 1:0 not both set)")
    expect(netlist, id_decode, step + index + [cmd[bit] for bit in range(36, 44)],
           lambda s0, s1, s2, *address: s0 and not s1 and not s2 and not any(address),
           "DECODE and address 0x000")
    op = [cmd[bit] for bit in range(44, 48)]
    expect(netlist, write_n, op, lambda a, b, c, d: not (not a and b and not c and not d), "op != WRITE")
    expect(netlist, read_n, op, lambda a, b, c, d: not (a and not b and not c and not d), "op != READ")
    expect(netlist, engine_reset_n, [engine_reset], lambda r: not r, "not engine_reset")
    expect(netlist, decode_global_n, step + [cmd[bit] for bit in range(36, 44)],
           lambda s0, s1, s2, *address: not (s0 and not s1 and not s2 and not any(address)),
           "not (DECODE and a global address)")

    # Address 0x00C: decode and verdict. The old verdict there is UNMAPPED
    # (0xA) and the new one DONE or, in an engine reset, NOT_EXECUTED, so
    # status bit 1 is toggled off and bit 0 and the write flag are muxed.
    near_decode = [status0, status1, write_flop]
    high_flops = [netlist.flop(f"{REG}command[35]"), netlist.flop(f"{REG}command[34]")]
    gates += [
        gate("index_c_first", "nor2", near_decode, A=index_high_c_n, B=first),
        gate("index_c_n", "nand2", near_decode, A=index_low_zero, B=new("index_c_first")),
        gate("cancel_decode", "nor2", near_decode, A=new("index_c_n"), B=decode_global_n),
        gate("op_valid", "nand2", near_decode, A=write_n, B=read_n),
        gate("cancel_verdict_n", "nand2", near_decode, A=new("cancel_decode"), B=new("op_valid")),
        gate("cancel_verdict", "inv", near_decode, A=new("cancel_verdict_n")),
        gate("engine_busy", "nand2", near_decode, A=engine_reset_n, B=engine_run),
        gate("cancel_write", "nor2", near_decode, A=write_n, B=new("engine_busy")),
        gate("status0_next", "mux2", [status0], S=new("cancel_verdict"), A0=netlist.net(status0, "D"),
             A1=new("engine_busy")),
        gate("status1_next", "xor2", [status1], A=netlist.net(status1, "D"), B=new("cancel_verdict")),
        gate("write_next", "mux2", [write_flop], S=new("cancel_verdict"), A0=netlist.net(write_flop, "D"),
             A1=new("cancel_write")),
    ]
    rewires += [(status0, "D", new("status0_next")), (status1, "D", new("status1_next")),
                (write_flop, "D", new("write_next"))]

    # ID.VERSION 0x01 to 0x02: bits 8 and 9 of the value read at address 0,
    # which were 1 and 0, are toggled
    gates += [
        gate("value8_next", "xor2", [value8], A=netlist.net(value8, "D"), B=id_decode),
        gate("value9_next", "xor2", [value9], A=netlist.net(value9, "D"), B=id_decode),
    ]
    rewires += [(value8, "D", new("value8_next")), (value9, "D", new("value9_next"))]

    # Write strobe of LOAD_CANCEL, straight from the registers, since it
    # joins the lanes' operand choice late in the cycle. Each of its gates
    # sits by the registers or gates that drive it.
    flop_of = {net: netlist.driver[net][0] for net in [request_load, request_holding, write_q, global_q] + step
               + [cmd[bit] for bit in range(32, 36)]}
    gates += [
        gate("request_live_n", "nand2", [flop_of[request_load], flop_of[request_holding]],
             A=request_load, B=request_holding),
        gate("global_write_n", "nand2", [flop_of[write_q], flop_of[global_q]], A=write_q, B=global_q),
        gate("request_write", "nor2", ["request_live_n", "global_write_n"],
             A=new("request_live_n"), B=new("global_write_n")),
        gate("strobe_low_zero", "nor2", [flop_of[cmd[33]], flop_of[cmd[32]]], A=cmd[33], B=cmd[32]),
        gate("request_index_n", "nand2", ["request_write", "strobe_low_zero"],
             A=new("request_write"), B=new("strobe_low_zero")),
        gate("index_high_n", "nand2", high_flops, A=cmd[35], B=cmd[34]),
        gate("step_ends_zero", "nor2", [flop_of[step[0]], flop_of[step[2]]], A=step[0], B=step[2]),
        gate("execute_n", "nand2", ["step_ends_zero", flop_of[step[1]]], A=new("step_ends_zero"), B=step[1]),
        gate("execute_index", "nor2", ["execute_n", "index_high_n"], A=new("execute_n"), B=new("index_high_n")),
        gate("execute_index_n", "inv", ["execute_index"], A=new("execute_index")),
        gate("cancel_strobe", "nor2", ["request_index_n", "execute_index_n"],
             A=new("request_index_n"), B=new("execute_index_n")),
        gate("cancel_strobe_root", "buf", ["cancel_strobe"], A=new("cancel_strobe")),
    ]

    # Two buffers, each for two lanes side by side
    lanes = {lane: [netlist.flop(f"u_core.u_lane{lane}.u_state.epoch_armed[{slot}]")
                    for slot in range(CHANNELS_PER_LANE)] for lane in range(LANES)}
    for branch, pair in enumerate(BRANCH_LANES):
        users = [f"armed_next_{lane * CHANNELS_PER_LANE + slot}" for lane in pair for slot in range(CHANNELS_PER_LANE)]
        gates.append(gate(f"cancel_strobe_{branch}", "buf", users, A=new("cancel_strobe_root")))
    for lane, flops in lanes.items():
        strobe = new(f"cancel_strobe_{[branch for branch, pair in enumerate(BRANCH_LANES) if lane in pair][0]}")
        for slot, flop in enumerate(flops):
            channel = lane * CHANNELS_PER_LANE + slot
            next_net = netlist.net(flop, "D")
            inst, pin = netlist.driver[next_net]
            name = f"armed_next_{channel}"
            if re.match(r"sg13g2_inv_", netlist.master(inst)):
                # The inverted next value also feeds the operand choice of
                # S0, which then takes it from the old inverter.
                inverted = netlist.net(inst, "A")
                gates.append(gate(name, "a21oi", [flop, inst], A1=strobe,
                                  A2=cmd[channel], B1=inverted))
                rewires.append((flop, "D", new(name)))
                rewires.append((inst, "A", new(name)))
                for load in netlist.loads[inverted]:
                    if load != (inst, "A"):
                        rewires.append((load[0], load[1], next_net))
            else:
                loads = netlist.loads[next_net]
                gates.append(gate(f"armed_next_n_{channel}", "inv", [name], A=next_net))
                gates.append(gate(name, "a21oi", [flop, inst], A1=strobe, A2=cmd[channel],
                                  B1=new(f"armed_next_n_{channel}")))
                for load in loads:
                    rewires.append((load[0], load[1], new(name)))

    # Lane gates first, since they sit on the operand choice of S0, then the
    # strobe that reaches them, then the rest
    def rank(item):
        if item["name"].startswith("armed_next_n"):
            return 1
        if item["name"].startswith("armed_next"):
            return 0
        if item["name"] in STROBE_GATES:
            return 1
        return 2 if item["name"].startswith("cancel_strobe_") else 3
    gates.sort(key=rank)
    return gates, rewires


# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
SPARE_KINDS = {"nor2": ["nor2_2"], "nand2": ["nand2_2"], "inv": ["inv_4"], "mux2": ["mux2_2"],
               "a21oi": ["a21oi_2"], "xor2": ["xor2_1"], "buf": ["buf_8", "buf_4"]}
INPUTS = {"nor2": ["A", "B"], "nand2": ["A", "B"], "inv": ["A"], "mux2": ["S", "A0", "A1"],
          "a21oi": ["A1", "A2", "B1"], "xor2": ["A", "B"], "buf": ["A"]}
OUTPUTS = {"mux2": "X", "buf": "X", "xor2": "X"}
# Opening another group costs as much as this much more wire, and leaving a
# flop without an unused group within spare_limit as much as COVER_PENALTY
GROUP_PENALTY = 30.0
COVER_PENALTY = 120.0
# A weaker kind of the same gate counts as this much more wire
KIND_PENALTY = 40.0


class Spares:
    def __init__(self, netlist, centres, limit):
        self.centres = centres
        self.cells = {}
        self.groups = {}
        for name, (master, x, y, orient) in netlist.components.items():
            match = re.match(SPARE_NAMES, name)
            if match and x is not None:
                group, kind = int(match.group(1)), match.group(2)
                self.cells.setdefault(kind, []).append((group, name))
                self.groups.setdefault(group, []).append(name)
        self.group_centre = {group: (sum(centres[name][0] for name in names) / len(names),
                                     sum(centres[name][1] for name in names) / len(names))
                             for group, names in self.groups.items()}
        flops = [name for name, value in netlist.components.items()
                 if value[1] is not None and re.match(FLOP_NAMES, value[0]) and not re.match(SPARE_NAMES, name)]
        self.flops = {name: centres[name] for name in flops}
        self.limit = limit
        self.near = {name: [group for group, centre in self.group_centre.items()
                            if math.dist(centre, point) <= limit] for name, point in self.flops.items()}
        self.cover = {group: [] for group in self.groups}
        for name, groups in self.near.items():
            for group in groups:
                self.cover[group].append(name)
        self.unused_near = {name: len(groups) for name, groups in self.near.items()}
        self.used_groups = set()
        self.taken = set()

    def keeps_cover(self, group):
        if group in self.used_groups:
            return True
        return all(self.unused_near[flop] > 1 for flop in self.cover[group])

    def take(self, kind, target):
        best = None
        for order, wanted in enumerate(SPARE_KINDS[kind]):
            for group, name in self.cells.get(wanted, []):
                if name in self.taken:
                    continue
                cost = math.dist(self.centres[name], target) + KIND_PENALTY * order
                if group not in self.used_groups:
                    cost += GROUP_PENALTY
                if not self.keeps_cover(group):
                    cost += COVER_PENALTY
                key = (cost, name)
                if best is None or key < best[0]:
                    best = (key, group, name)
        if best is None:
            raise SystemExit(f"eco: no spare {kind} is left")
        (cost, name), group, name = best
        lost_cover = not self.keeps_cover(group)
        self.taken.add(name)
        if group not in self.used_groups:
            self.used_groups.add(group)
            for flop in self.cover[group]:
                self.unused_near[flop] -= 1
        return group, name, lost_cover

    def match(self, kind, targets):
        """One spare a target, the farthest as near as can be, then the sum."""
        cells = [(group, name) for wanted in SPARE_KINDS[kind] for group, name in self.cells.get(wanted, [])
                 if name not in self.taken]
        distance = [[math.dist(self.centres[name], point) for group, name in cells] for point in targets]

        def matching(limit):
            owner = {}

            def augment(row, seen):
                for column, value in enumerate(distance[row]):
                    if value <= limit and column not in seen:
                        seen.add(column)
                        if column not in owner or augment(owner[column], seen):
                            owner[column] = row
                            return True
                return False

            if all(augment(row, set()) for row in range(len(targets))):
                return {row: column for column, row in owner.items()}
            return None

        limits = sorted({value for row in distance for value in row})
        low, high = 0, len(limits) - 1
        while low < high:
            middle = (low + high) // 2
            if matching(limits[middle]) is None:
                low = middle + 1
            else:
                high = middle
        limit = limits[low]
        assignment = matching(limit)
        improved = True
        while improved:
            improved = False
            for first, second in itertools.combinations(range(len(targets)), 2):
                a, b = assignment[first], assignment[second]
                if (distance[first][b] <= limit and distance[second][a] <= limit
                        and distance[first][b] + distance[second][a] < distance[first][a] + distance[second][b] - 1e-9):
                    assignment[first], assignment[second] = b, a
                    improved = True
        result = []
        for row in range(len(targets)):
            group, name = cells[assignment[row]]
            self.taken.add(name)
            if group not in self.used_groups:
                self.used_groups.add(group)
                for flop in self.cover[group]:
                    self.unused_near[flop] -= 1
            result.append((group, name))
        return result

    def farthest_from_unused(self):
        free = [centre for group, centre in self.group_centre.items() if group not in self.used_groups]
        farthest, where = 0.0, None
        for name, point in self.flops.items():
            distance = min(math.dist(point, centre) for centre in free)
            if distance > farthest:
                farthest, where = distance, name
        return farthest, where


def place_gates(gates, centres, spares):
    """Chooses a spare for every gate, nearest to the cells and gates it is near."""
    chosen = {}
    lane_gates = [item for item in gates if item["cell"] == "a21oi"]
    for item, (group, name) in zip(lane_gates, spares.match("a21oi", [target(item, centres, chosen)
                                                                      for item in lane_gates])):
        chosen[item["name"]] = (group, name, target(item, centres, chosen), False)
    for item in gates:
        if item["name"] in chosen:
            continue
        point = target(item, centres, chosen)
        group, name, lost_cover = spares.take(item["cell"], point)
        chosen[item["name"]] = (group, name, point, lost_cover)
    return chosen


def target(item, centres, chosen):
    anchors = [centres[chosen[name][1]] if name in chosen else centres[name] for name in item["near"]]
    return (sum(x for x, y in anchors) / len(anchors), sum(y for x, y in anchors) / len(anchors))


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, gates, rewires, chosen, netlist):
    nets = {item["name"]: f"eco_c6_{item['name']}" for item in gates}

    def source_net(source):
        return nets[source[1]] if isinstance(source, tuple) else source

    lines = ["# Generated by flow/eco_patch.py: change C6 on the spare cells of release 1.1",
             "set block [ord::get_db_block]",
             "proc eco_net {name} {",
             "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
             "  return $net",
             "}",
             "proc eco_pin {inst pin} {",
             "  set found [[ord::get_db_block] findInst $inst]",
             "  if {$found eq \"NULL\"} { error \"eco: no instance $inst\" }",
             "  set term [$found findITerm $pin]",
             "  if {$term eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }",
             "  return $term",
             "}",
             "", "# New nets"]
    for item in gates:
        lines.append(f"odb::dbNet_create $block {nets[item['name']]}")
    lines += ["", "# Spare cells off their ties and onto the change"]
    for item in gates:
        group, spare, target, lost_cover = chosen[item["name"]]
        master = netlist.master(spare)
        lines.append(f"# {item['name']}: {master} of group {group}")
        lines.append(f"set inst [$block findInst {spare}]")
        lines.append("$inst setDoNotTouch 0")
        lines.append("foreach term [$inst getITerms] {")
        lines.append("  if {![$term isInputSignal] || [$term getNet] eq \"NULL\"} continue")
        lines.append("  [$term getNet] setDoNotTouch 0")
        lines.append("  $term disconnect")
        lines.append("}")
        for pin, source in item["pins"].items():
            lines.append(f"[eco_pin {spare} {pin}] connect [eco_net {tcl_name(source_net(source))}]")
        output = OUTPUTS.get(item["cell"], "Y")
        lines.append(f"[eco_pin {spare} {output}] connect [eco_net {nets[item['name']]}]")
    lines += ["", "# Pins of the start database moved onto the change"]
    for inst, pin, source in rewires:
        lines.append(f"set term [eco_pin {tcl_name(inst)} {pin}]")
        lines.append("$term disconnect")
        lines.append(f"$term connect [eco_net {tcl_name(source_net(source))}]")
    open(path, "w").write("\n".join(lines) + "\n")
    return nets


def touched_nets(gates, rewires, chosen, netlist, nets):
    touched = set(nets.values())
    for item in gates:
        spare = chosen[item["name"]][1]
        for pin in INPUTS[item["cell"]]:
            touched.add(netlist.net(spare, pin))
        for source in item["pins"].values():
            if isinstance(source, str):
                touched.add(source)
    for inst, pin, source in rewires:
        touched.add(netlist.net(inst, pin))
        if isinstance(source, str):
            touched.add(source)
    return sorted(touched)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef_macros([settings["cell_lef"], settings["pad_lef"], settings["sram_lef"]])
    sizes = {name: macro["size"] for name, macro in macros.items()}
    layout = read_def(args.def_file)
    units = layout["units"]
    netlist = Netlist(layout, macros, liberty_functions(args.liberty))
    centres = {}
    for name, value in netlist.components.items():
        if value[1] is not None:
            box = component_box(value, sizes, units)
            centres[name] = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)

    gates, rewires = change_c6(netlist)
    spares = Spares(netlist, centres, float(settings["spare_limit"]))
    chosen = place_gates(gates, centres, spares)
    nets = write_tcl(args.tcl, gates, rewires, chosen, netlist)
    touched = touched_nets(gates, rewires, chosen, netlist, nets)
    open(args.nets, "w").write("\n".join(touched) + "\n")
    open(args.used, "w").write("\n".join(sorted(chosen[item["name"]][1] for item in gates)) + "\n")

    farthest, where = spares.farthest_from_unused()
    kinds = {}
    for item in gates:
        master = netlist.master(chosen[item["name"]][1])
        kinds[master] = kinds.get(master, 0) + 1
    with open(args.report, "w") as report:
        report.write(f"gates {len(gates)}, pins moved {len(rewires)}, nets touched {len(touched)}, "
                     f"groups used {len(spares.used_groups)} of {len(spares.groups)}\n")
        for master in sorted(kinds):
            report.write(f"  {master:20s} {kinds[master]:3d}\n")
        report.write(f"farthest flop from an unused group {farthest:.1f} um ({where}), "
                     f"limit {spares.limit:.0f} um\n")
        by_group = {}
        for item in gates:
            group, spare = chosen[item["name"]][:2]
            by_group.setdefault(group, []).append(netlist.master(spare)[len("sg13g2_"):])
        report.write(f"{'group':>5s} {'centre um':>14s}  spares used\n")
        for group in sorted(by_group):
            x, y = spares.group_centre[group]
            report.write(f"{group:5d} {x:7.0f}{y:7.0f}  {' '.join(sorted(by_group[group]))}\n")
        report.write(f"{'gate':26s} {'spare':28s} {'group':>5s} {'from target':>11s}\n")
        for item in gates:
            group, spare, target, lost_cover = chosen[item["name"]]
            note = "  leaves a flop without an unused group" if lost_cover else ""
            report.write(f"{item['name']:26s} {spare:28s} {group:5d} "
                         f"{math.dist(centres[spare], target):9.1f} um{note}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
