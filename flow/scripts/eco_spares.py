#!/usr/bin/env python3
# ============================================================================
#  eco_spares.py    Cones mapped onto spares, bound and linked
# ============================================================================

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Netlist, read_places, tcl  # noqa: E402

# Masters of a spare group by the suffix of their names
GROUP_CELLS = {
    "NAND2xp5_ASAP7_75t_R": "nand2", "NOR2xp67_ASAP7_75t_R": "nor2", "INVxp67_ASAP7_75t_R": "inv",
    "AOI22xp5_ASAP7_75t_R": "aoi22", "OAI22xp5_ASAP7_75t_R": "oai22", "AO22x1_ASAP7_75t_R": "ao22",
    "XOR2xp5_ASAP7_75t_R": "xor2", "BUFx4_ASAP7_75t_R": "buf", "SDFHx1_ASAP7_75t_R": "flop",
}
OUTPUTS = {"Y", "QN"}
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_(\w+?)(?:_\d+)?$")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def read_mapped(path, masters):
    """Instances of the mapped cones: name, master and pins with nets"""
    text = Path(path).read_text()
    gates = []
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in masters:
            raise SystemExit(f"eco spares: the mapped cones hold {master}, which no spare group has")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if not net:
                raise SystemExit(f"eco spares: {name}/{pin} of the mapped cones is open")
            if re.fullmatch(r"1'b[01]", net):
                raise SystemExit(f"eco spares: {name}/{pin} of the mapped cones is tied to {net}")
            pins[pin] = net
        gates.append({"name": name, "master": master, "pins": pins})
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit("eco spares: the mapped cones hold an assign")
    return gates


def port_name(net):
    return "n_" + re.sub(r"\W", "_", net)


def write_cones(args):
    """The copied cones as one module of assigns over the cut nets and the
    new flops' outputs, for synthesis onto the spare masters alone"""
    patch = json.loads(Path(args.patch).read_text())
    masters = {entry["master"] for entry in patch["add"]}
    functions = {}
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for master in sorted(masters - functions.keys()):
            start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
            if not start:
                continue
            end = re.compile(r"\n\s*cell\s*\(").search(text, start.end())
            body = text[start.end():end.start() if end else len(text)]
            found = re.findall(r"direction\s*:\s*output\s*;.*?function\s*:\s*\"([^\"]*)\"", body, re.S)
            if len(found) != 1:
                raise SystemExit(f"eco spares: {master} has {len(found)} output functions")
            functions[master] = found[0]
    missing = masters - functions.keys()
    if missing:
        raise SystemExit(f"eco spares: no Liberty function for {sorted(missing)}")

    inputs, outputs, internal, assigns = set(), set(), set(), []
    for entry in patch["add"]:
        expression = functions[entry["master"]].replace("!", "~").replace("*", "&").replace("+", "|")
        for pin, (kind, net) in entry["pins"].items():
            if pin == "Y":
                continue
            expression = re.sub(r"\b%s\b" % pin, port_name(net), expression)
            if kind == "frozen":
                inputs.add(port_name(net))
        output = port_name(entry["pins"]["Y"][1])
        internal.add(output)
        assigns.append(f"  assign {output} = {expression};")
    # A spare flop holds the inverse of its register, so that its only
    # output, QN, carries the register's value under the register's name:
    # its next state is inverted and its output inverted back
    for flop in patch["flops"]:
        held, next_state = port_name(flop["pins"]["QN"][1]), port_name(flop["pins"]["D"][1])
        inputs.add(f"{held}_value")
        internal.add(held)
        assigns.append(f"  assign {held} = ~{held}_value;")
        assigns = [re.sub(r"\b%s\b" % re.escape(next_state), f"{next_state}_value", line) for line in assigns]
        internal.add(f"{next_state}_value")
        assigns.append(f"  assign {next_state} = ~{next_state}_value;")
        outputs.add(next_state)
    for rewire in patch["rewire"]:
        outputs.add(port_name(rewire["net"][1]))
    inputs -= internal
    ports = sorted(inputs) + sorted(outputs)
    lines = ["// Generated by eco_spares.py from the cones of eco_cones.py",
             f"module eco_cones ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in sorted(inputs)]
    lines += [f"  output {name};" for name in sorted(outputs)]
    lines += [f"  wire {name};" for name in sorted(internal - outputs)]
    lines += assigns + ["endmodule"]
    Path(args.cones).write_text("\n".join(lines) + "\n")

    # Every cell of the libraries but the spare masters is barred
    names = set()
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            names |= set(re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", file.read()))
    barred = sorted(names - set(GROUP_CELLS))
    Path(args.barred).write_text("\n".join(barred) + "\n")
    print(f"eco spares: {len(patch['add'])} cells of the cones, {len(inputs)} inputs, {len(outputs)} outputs")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "cones":
        parser = argparse.ArgumentParser()
        parser.add_argument("--patch", required=True)
        parser.add_argument("--liberty", nargs="+", required=True)
        parser.add_argument("--cones", required=True)
        parser.add_argument("--barred", required=True)
        write_cones(parser.parse_args(sys.argv[2:]))
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="cones of eco_cones.py")
    parser.add_argument("--mapped", required=True, help="the cones mapped onto the spare masters")
    parser.add_argument("--frozen", required=True, help="netlist of the start")
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="the metal patch, .json and .tcl beside it")
    parser.add_argument("--used", required=True, help="spares used, for the spare filter")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault-tie", default="", help="fault: a bound spare input left on its tie net")
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    frozen = Netlist(args.frozen)
    new = Netlist(args.new)
    places = read_places(args.frozen_def)
    lines = []

    # Drivers and loads of the start, with every cell taken as a box
    drivers, loads = {}, defaultdict(list)
    for name, (master, connections) in frozen.instances.items():
        for pin, net in connections.items():
            if pin in OUTPUTS or pin in ("H", "L", "Q"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Free spares by master, with their groups' tie nets
    free = defaultdict(list)
    tie_net = {}
    for name, (master, connections) in frozen.instances.items():
        found = SPARE.match(name)
        if not found or master not in GROUP_CELLS or found.group(1) == "revision":
            continue
        ties = {net for pin, net in connections.items() if pin not in OUTPUTS}
        if len(ties) != 1 or not next(iter(ties)).endswith("_low") or any(pin in OUTPUTS for pin in connections):
            raise SystemExit(f"eco spares: {name} is not a free spare ({connections})")
        tie_net[name] = next(iter(ties))
        free[master].append(name)

    def bind(master, near):
        if not free[master]:
            raise SystemExit(f"eco spares: no free spare {master} is left")
        best = min(free[master], key=lambda name: (distance(places[name], near), name))
        free[master].remove(best)
        return best

    def place_of_net(net):
        driver = drivers.get(net)
        return places.get(driver[0]) if driver else None

    # ------------------------------------------------------------------------
    #  New flops on spare flops
    # ------------------------------------------------------------------------

    chains = []
    with open(args.chains) as file:
        header = next(file)
        for line in file:
            chain, position, instance, domain = line.rstrip("\n").split("\t")
            chains.append([int(chain), int(position), instance.replace("\\", ""), domain])
    by_chain = defaultdict(list)
    for entry in chains:
        by_chain[entry[0]].append(entry)
    for entry_list in by_chain.values():
        entry_list.sort(key=lambda entry: entry[1])

    def clock_of(design, name):
        return design.instances[name][1].get("CLK")

    flop_cells = []
    for flop in patch["flops"]:
        register = flop["name"]
        clock = clock_of(new, register)
        mates = {other for other, (master, connections) in new.instances.items()
                 if other != register and connections.get("CLK") == clock and other in frozen.instances}
        if not mates:
            raise SystemExit(f"eco spares: {register} shares its clock with no register of the start")
        anchor = places.get(flop["neighbor"]) or centroid([places.get(mate) for mate in mates])
        spare = bind("SDFHx1_ASAP7_75t_R", anchor)
        flop_cells.append({"name": register, "master": "SDFHx1_ASAP7_75t_R", "spare": spare, "place": places[spare],
                           "pins": {"D": port_name(flop["pins"]["D"][1]), "QN": port_name(flop["pins"]["QN"][1]) + "_value"},
                           "flop": flop, "mates": mates})

    # ------------------------------------------------------------------------
    #  Rewired registers: the head of a buffer chain in front of D
    # ------------------------------------------------------------------------

    net_of = {}
    rewires = []
    for rewire in patch["rewire"]:
        instance, pin = rewire["inst"], rewire["pin"]
        net = frozen.instances[instance][1][pin]
        while True:
            driver = drivers.get(net)
            if not driver or len(loads[net]) != 1:
                break
            master = frozen.instances[driver[0]][0]
            if not master.startswith(("BUF", "HB")):
                break
            instance, pin = driver[0], "A"
            net = frozen.instances[instance][1]["A"]
        rewires.append({"register": rewire["inst"], "inst": instance, "pin": pin, "old": net,
                        "source": rewire["net"][1]})
        net_of.setdefault(rewire["net"][1], f"eco_{rewire['net'][1].strip('_')}")

    # ------------------------------------------------------------------------
    #  Gates, bound from the outputs back
    # ------------------------------------------------------------------------

    cut_net = {}
    for net, cut in patch["cuts"].items():
        cut_net[net] = cut
    masters = set(GROUP_CELLS) - {"SDFHx1_ASAP7_75t_R"}
    gates = read_mapped(args.mapped, masters)

    # Port names of the mapped module are the cones' nets
    ports = {}
    for entry in patch["add"]:
        for pin, (kind, net) in entry["pins"].items():
            ports[port_name(net)] = (kind, net)
    for flop in patch["flops"]:
        ports[port_name(flop["pins"]["D"][1])] = tuple(flop["pins"]["D"])
        ports[port_name(flop["pins"]["QN"][1]) + "_value"] = tuple(flop["pins"]["QN"])
    for rewire in patch["rewire"]:
        ports[port_name(rewire["net"][1])] = tuple(rewire["net"])

    def resolve(port):
        """The net of the metal patch for a net of the mapped cones"""
        if port in ports:
            kind, net = ports[port]
            if kind == "frozen":
                return net
            return net_of.setdefault(net, f"eco_{net.strip('_')}")
        return f"eco_map_{port.strip('_')}"

    driven_by = {}
    read_by = defaultdict(list)
    for gate in gates:
        for pin, port in gate["pins"].items():
            if pin in OUTPUTS:
                driven_by[port] = gate
            else:
                read_by[port].append(gate)

    position = {}
    for cell in flop_cells:
        position[("flop", cell["flop"]["pins"]["D"][1])] = places[cell["spare"]]
        position[("flopq", cell["flop"]["pins"]["QN"][1])] = places[cell["spare"]]

    def net_points(port):
        points = []
        kind_net = ports.get(port)
        if kind_net and kind_net[0] == "frozen":
            points.append(place_of_net(kind_net[1]))
            points += [places.get(name) for name, _ in loads.get(kind_net[1], [])[:4]]
        elif kind_net:
            net = kind_net[1]
            points.append(position.get(("flop", net)))
            points.append(position.get(("flopq", net)))
            points += [places.get(rewire["inst"]) for rewire in rewires if rewire["source"] == net]
        for gate in read_by.get(port, []) + ([driven_by[port]] if port in driven_by else []):
            points.append(gate.get("place"))
        return points

    remaining = list(gates)
    bound = []
    while remaining:
        scored = []
        for gate in remaining:
            points = []
            for pin, port in gate["pins"].items():
                points += net_points(port)
            known = [point for point in points if point is not None]
            scored.append((-len(known), gate["name"], gate, centroid(known)))
        scored.sort(key=lambda item: (item[0], item[1]))
        _, _, gate, anchor = scored[0]
        if anchor is None:
            raise SystemExit(f"eco spares: {gate['name']} of the mapped cones has no placed neighbour")
        spare = bind(gate["master"], anchor)
        gate["spare"] = spare
        gate["place"] = places[spare]
        bound.append(gate)
        remaining.remove(gate)

    # ------------------------------------------------------------------------
    #  Wire length of the bound cones, improved by moves and swaps
    # ------------------------------------------------------------------------

    # Nets of the core domain's cones count four times, since the core
    # clock leaves them a fraction of the ring clock's period
    movable = bound + flop_cells
    on_port = defaultdict(list)
    for cell in movable:
        for port in cell["pins"].values():
            on_port[port].append(cell)
    fixed = defaultdict(list)
    for port, (kind, net) in ports.items():
        if kind == "frozen":
            fixed[port].append(place_of_net(net))
    for rewire in rewires:
        fixed[port_name(rewire["source"])].append(places.get(rewire["inst"]))
    weight = defaultdict(lambda: 1.0)
    stack = [cell["pins"]["D"] for cell in flop_cells if cell["flop"]["domain"] == "core"]
    while stack:
        port = stack.pop()
        if weight[port] == 4.0:
            continue
        weight[port] = 4.0
        if port in driven_by:
            stack += [input_port for pin, input_port in driven_by[port]["pins"].items() if pin not in OUTPUTS]

    # A branch of a start net is driven by a start cell sized for its own
    # loads, so its length beyond 20 um counts steeply: a 57 um branch of
    # an AOI211x1 took its pins to 362 ps of slew at SS against 320 (run R38)
    def port_cost(port):
        points = [point for point in fixed[port] if point is not None] + [cell["place"] for cell in on_port[port]]
        if len(points) < 2:
            return 0.0
        xs, ys = [x for x, _ in points], [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if ports.get(port, ("new",))[0] == "frozen":
            length += 0.2 * max(0.0, length - 20.0) ** 2
        return weight[port] * length

    def cells_cost(cells):
        return sum(port_cost(port) for port in {port for cell in cells for port in cell["pins"].values()})

    before = sum(port_cost(port) for port in on_port)
    by_spare = {cell["spare"]: cell for cell in movable}
    for _ in range(50):
        improved = False
        for cell in movable:
            old_spare = cell["spare"]
            best = (0.0, None)
            base = cells_cost([cell])
            for candidate in free[cell["master"]] + [other["spare"] for other in movable
                                                      if other is not cell and other["master"] == cell["master"]]:
                other = by_spare.get(candidate)
                group = [cell] + ([other] if other else [])
                start = cells_cost(group) if other else base
                cell["place"] = places[candidate]
                if other:
                    other["place"] = places[old_spare]
                delta = cells_cost(group) - start
                cell["place"] = places[old_spare]
                if other:
                    other["place"] = places[candidate]
                if delta < best[0] - 1e-6:
                    best = (delta, candidate)
            if best[1] is None:
                continue
            candidate = best[1]
            other = by_spare.get(candidate)
            if other:
                other["spare"], other["place"] = old_spare, places[old_spare]
                by_spare[old_spare] = other
            else:
                free[cell["master"]].remove(candidate)
                free[cell["master"]].append(old_spare)
                del by_spare[old_spare]
            cell["spare"], cell["place"] = candidate, places[candidate]
            by_spare[candidate] = cell
            improved = True
        if not improved:
            break
    after = sum(port_cost(port) for port in on_port)
    lines.append(f"weighted wire length of the cones  {before:.0f} um bound nearest, {after:.0f} um after moves and swaps")

    # ------------------------------------------------------------------------
    #  Scan links of the new flops at their places
    # ------------------------------------------------------------------------

    flops = []
    taken_links = set()
    for cell in flop_cells:
        flop, register, mates, spare = cell["flop"], cell["name"], cell["mates"], cell["spare"]
        here = places[spare]

        # A link between two flops of the flop's domain, neither a
        # synchronizer's stage. Best is a link whose flops share a leaf
        # with a register of the new flop's clock, which the new flop then
        # joins, so that its links need no hold cells of their own.
        nearest_mate = min((mate for mate in mates if mate in places), key=lambda mate: distance(here, places[mate]))
        pairs = []
        for entry_list in by_chain.values():
            for first, second in zip(entry_list, entry_list[1:]):
                a, b = first[2], second[2]
                if first[3] != flop["domain"] or second[3] != flop["domain"]:
                    continue
                if "_sync." in a or "_sync." in b or a.startswith("spare_") or b.startswith("spare_"):
                    continue
                if a not in frozen.instances or b not in frozen.instances or a in taken_links:
                    continue
                leaf_a, leaf_b = frozen.instances[a][1].get("CLK"), frozen.instances[b][1].get("CLK")
                if a in mates:
                    leaf, penalty = leaf_a, 0 if leaf_b == leaf_a else 200
                elif b in mates:
                    leaf, penalty = leaf_b, 100 if leaf_a == leaf_b else 300
                else:
                    leaf, penalty = frozen.instances[nearest_mate][1]["CLK"], 400
                cost = distance(here, places[a]) + distance(here, places[b]) + penalty
                pairs.append((cost, first[0], a, b, leaf))
        if not pairs:
            raise SystemExit(f"eco spares: no link of the {flop['domain']} domain can take {register}")
        cost, chain, after, before, leaf = min(pairs)
        taken_links.add(after)
        a_pins, b_pins = frozen.instances[after][1], frozen.instances[before][1]

        # Any hold cells of the link stay between the two flops that sit on
        # different leaves: on a link off A's leaf the new flop follows A
        # directly and feeds the cells, else it follows the cells
        head, net = (before, "SI"), b_pins["SI"]
        while drivers.get(net) and drivers[net] != (after, "QN") and len(loads[net]) == 1 \
                and frozen.instances[drivers[net][0]][0].startswith(("BUF", "HB")):
            head, net = (drivers[net][0], "A"), frozen.instances[drivers[net][0]][1]["A"]
        if leaf == a_pins.get("CLK") and drivers.get(net) == (after, "QN"):
            scan_in, relink = a_pins["QN"], head
        else:
            scan_in, relink = b_pins["SI"], (before, "SI")
        entry = {"register": register, "spare": spare, "group": tie_net[spare], "chain": chain,
                 "after": after, "before": before, "clock": leaf, "scan_enable": b_pins["SE"],
                 "scan_in": scan_in, "relink": list(relink), "d": flop["pins"]["D"][1], "qn": flop["pins"]["QN"][1],
                 "link_cost": round(cost, 1)}
        flops.append(entry)
        # The output net carries the register's name, by which the sign-off
        # command's crossing entries know a register (the spare keeps its own)
        net_of[flop["pins"]["QN"][1]] = re.sub(r"\$_\w+$", "", register)
        net_of[flop["pins"]["D"][1]] = f"eco_{spare}_d"


    cells = []
    for gate in bound:
        pins = {pin: resolve(port) for pin, port in gate["pins"].items()}
        cells.append({"spare": gate["spare"], "master": gate["master"], "function": gate["name"],
                      "group": tie_net[gate["spare"]], "pins": pins})

    # The planted fault: one input of a bound gate stays on its tie net
    if args.fault_tie:
        for cell in cells:
            if cell["spare"] == args.fault_tie or args.fault_tie == "first":
                pin = sorted(pin for pin in cell["pins"] if pin not in OUTPUTS)[0]
                lines.append(f"fault: {cell['spare']}/{pin} left on {cell['group']}")
                del cell["pins"][pin]
                break
        else:
            raise SystemExit(f"eco spares: no bound spare {args.fault_tie} for the fault")

    # ------------------------------------------------------------------------
    #  Start gates whose outputs lose every load
    # ------------------------------------------------------------------------

    lost = defaultdict(int)
    for rewire in rewires:
        lost[rewire["old"]] += 1
    opened = []
    for net, count in sorted(lost.items()):
        if count == len(loads[net]) and net in drivers:
            opened.append({"inst": drivers[net][0], "pin": drivers[net][1], "net": net})

    # ------------------------------------------------------------------------
    #  Nets touched
    # ------------------------------------------------------------------------

    touched = set()
    for move in patch["revision"]:
        touched.add(move["net"])
    for cell in cells:
        touched.add(cell["group"])
        touched.update(cell["pins"].values())
    for entry in flops:
        touched.update([entry["group"], entry["clock"], entry["scan_enable"], entry["scan_in"],
                        net_of[entry["d"]], net_of[entry["qn"]]])
    for rewire in rewires:
        touched.add(rewire["old"])
        touched.add(net_of[rewire["source"]])
    for item in opened:
        touched.add(item["net"])

    metal = {"revision": patch["revision"], "cells": cells, "flops": [dict(entry, d=net_of[entry["d"]], qn=net_of[entry["qn"]])
                                                                     for entry in flops],
             "rewires": [dict(rewire, source=net_of[rewire["source"]]) for rewire in rewires],
             "opened": opened, "touched": sorted(touched)}
    Path(args.out).write_text(json.dumps(metal, indent=1) + "\n")
    tcl_lines = ["# Generated by eco_spares.py from the cones and the start"]
    tcl_lines.append("set metal_revision " + tcl([[m["from"], m["to"], m["pin"], m["net"]] for m in patch["revision"]]))
    tcl_lines.append("set metal_cells " + tcl([[c["spare"], c["group"], c["pins"]] for c in cells]))
    tcl_lines.append("set metal_flops " + tcl([[f["spare"], f["group"], {"CLK": f["clock"], "SE": f["scan_enable"],
                                                                          "SI": f["scan_in"], "D": net_of[f["d"]],
                                                                          "QN": net_of[f["qn"]]}, f["relink"]]
                                               for f in flops]))
    tcl_lines.append("set metal_rewires " + tcl([[r["inst"], r["pin"], net_of[r["source"]]] for r in rewires]))
    tcl_lines.append("set metal_opened " + tcl([[o["inst"], o["pin"]] for o in opened]))
    tcl_lines.append("set metal_touched " + tcl(sorted(touched)))
    Path(args.out).with_suffix(".tcl").write_text("\n".join(tcl_lines) + "\n")
    Path(args.out).with_suffix(".touched").write_text("\n".join(sorted(touched)) + "\n")

    used = [f"{cell['spare']} -" for cell in cells] + [f"{entry['spare']} {entry['register']} inverse" for entry in flops]
    used += [f"{move['to']} -" for move in patch["revision"]]
    Path(args.used).write_text("\n".join(used) + "\n")

    # Chain list with each new flop after its link's first flop
    with open(args.chains_out, "w") as file:
        file.write(header)
        for number in sorted(by_chain):
            position_index = 0
            for entry in by_chain[number]:
                file.write(f"{number}\t{position_index}\t{entry[2]}\t{entry[3]}\n")
                position_index += 1
                for flop in flops:
                    if flop["chain"] == number and flop["after"] == entry[2]:
                        file.write(f"{number}\t{position_index}\t{flop['spare']}\t{entry[3]}\n")
                        position_index += 1

    lines.append(f"spare gates bound             {len(cells)}")
    lines.append(f"spare flops bound             {len(flops)}")
    lines.append(f"registers rewired             {len(rewires)}")
    lines.append(f"start gates with opened output {len(opened)}")
    lines.append(f"nets touched                  {len(touched)}")
    lines.append("")
    lines.append("spare gates: spare, function of the mapped cones, master, group tie net")
    for cell in cells:
        lines.append(f"  {cell['spare']:28s} {cell['function']:6s} {cell['master']:22s} {cell['group']}")
    lines.append("spare flops: spare, register, chain, link, clock leaf")
    for entry in flops:
        lines.append(f"  {entry['spare']} as {entry['register']}: chain {entry['chain']} between {entry['after']} "
                     f"and {entry['before']} (relinked {'/'.join(entry['relink'])}), clock {entry['clock']}, "
                     f"scan enable {entry['scan_enable']}, "
                     f"link cost {entry['link_cost']} (um, plus 100 to 400 where the link's flops are off the leaf)")
    lines.append("rewired")
    for rewire in rewires:
        lines.append(f"  {rewire['register']}: {rewire['inst']}/{rewire['pin']} from {rewire['old']}")
    lines.append("start gates with opened outputs")
    for item in opened:
        lines.append(f"  {item['inst']}/{item['pin']} ({item['net']})")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("")]))



if __name__ == "__main__":
    main()
