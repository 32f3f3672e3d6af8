#!/usr/bin/env python3
"""Cells by RTL unit, after synthesis and in the final layout.

usage: cells_by_unit.py [--detail] SYNTH.v FINAL.def LEF...
"""

import re
import sys
from collections import Counter, defaultdict, deque

UNITS = {
    "u_dma_port0": "DMA port 0",
    "u_dma_port1": "DMA port 1",
    "u_dma_port2": "DMA port 2",
    "u_dma_port3": "DMA port 3",
    "u_dma_port4": "DMA port 4",
    "u_dma_port5": "DMA port 5",
    "u_snoop_slots": "snoop slots",
    "u_tracker": "tracker",
    "u_return_rows": "return rows",
    "u_retry_scheduler": "retry scheduler",
    "u_data_path": "data path",
    "u_mem_port": "memory port",
    "u_arbiter": "arbiter",
    "u_dma_queue": "DMA queue",
    "u_snoop_combiner": "snoop combiner",
    "u_config": "configuration",
    "u_clock_root": "clock root and reset",
    "u_reset_sync": "clock root and reset",
}
TOP_RESET = ("reset_stage", "unit_reset_n")

# cells that the layout adds, by name
KINDS = [
    ("hold buffer", re.compile(r"hold\d+$")),
    ("repair buffer", re.compile(r"(rebuffer|load_slew|remap|split|wire|max_cap)\d+$")),
    ("port buffer", re.compile(r"(input|output)\d+$")),
    ("clock tree", re.compile(r"(clkbuf_|clkload|sram_clock_buffer_)")),
    ("scan lock-up latch or scan-in buffer", re.compile(r"scan_(lockup_latch|in_buffer)_\d+$")),
]
UNIT_KINDS = ("hold buffer", "repair buffer", "port buffer", "tie cell")


def read_lef(paths):
    outputs = defaultdict(set)
    macro = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def clean(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self):
        self.master = {}
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.inputs_of = defaultdict(list)
        self.outputs_of = defaultdict(list)
        self.port_of = {}

    def connect(self, instance, pin, net, outputs):
        if pin.split("[")[0] in outputs.get(self.master[instance], ()):
            self.drivers[net].append(instance)
            self.outputs_of[instance].append(net)
        else:
            self.sinks[net].append((instance, pin))
            self.inputs_of[instance].append(net)


def read_verilog(path, outputs):
    netlist = Netlist()
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");") + 2:]
    pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "endmodule"):
            continue
        if statement.startswith("assign"):
            sys.exit(f"{path} joins nets by assign, which this script does not follow")
        head, _, connections = statement.partition("(")
        words = head.split()
        if len(words) != 2:
            continue
        instance = clean(words[1])
        netlist.master[instance] = words[0]
        for pin, expression in pin_pattern.findall(connections):
            for net in expression.strip(" {}").split(","):
                net = clean(net.strip())
                if net:
                    netlist.connect(instance, pin, net, outputs)
    return netlist


def read_def(path, outputs):
    netlist = Netlist()
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match:
                    netlist.master[clean(match.group(1))] = match.group(2)
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = clean(stripped.split()[1])
                elif stripped.startswith(("+", "NEW")):
                    net = None
                    continue
                if net is None:
                    continue
                for instance, pin in connection.findall(line.split("+")[0]):
                    instance = clean(instance)
                    if instance == "PIN":
                        netlist.port_of[net] = clean(pin)
                        continue
                    if instance not in netlist.master:
                        sys.exit(f"net {net} names no component {instance}")
                    netlist.connect(instance, clean(pin), net, outputs)
                if "+" in line or line.rstrip().endswith(";"):
                    net = None
    return netlist


def check_masters(netlist, outputs):
    unknown = sorted({master for master in netlist.master.values() if master not in outputs})
    if unknown:
        sys.exit("no LEF for " + ", ".join(unknown))


def named_unit(instance):
    if instance.startswith(TOP_RESET):
        return "clock root and reset"
    return UNITS.get(instance.split(".")[0])


def spread(netlist, labels, candidates):
    """Give each candidate the unit of its nearest labelled load, then driver."""
    # Logic that feeds several units at the same depth goes to the unit that
    # it feeds most, and a tie to the first name, so that reruns agree.
    result = dict(labels)
    for forward in (True, False):
        frontier = list(result)
        while frontier:
            votes = defaultdict(Counter)
            for instance in frontier:
                if forward:
                    # reach the drivers of this cell's inputs
                    neighbours = (driver for net in netlist.inputs_of[instance]
                                  for driver in netlist.drivers[net])
                else:
                    neighbours = (sink for net in netlist.outputs_of[instance]
                                  for sink, _ in netlist.sinks[net])
                for neighbour in neighbours:
                    if neighbour in candidates and neighbour not in result:
                        votes[neighbour][result[instance]] += 1
            frontier = []
            for instance, counter in votes.items():
                best = max(counter.values())
                result[instance] = min(unit for unit, count in counter.items() if count == best)
                frontier.append(instance)
    return result


def kind_of(instance, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cell"
    for kind, pattern in KINDS:
        if pattern.match(instance):
            return kind
    return None


def interface(port):
    if re.match(r"cbus\d+_data\[", port):
        return "coherent bus data"
    for prefix, name in (("cbus", "other coherent bus"), ("dma", "DMA port"), ("mem", "memory port")):
        if port.startswith(prefix):
            return name
    return port


def input_port(netlist, instance):
    """The input pin ahead of a cell, through port and hold buffers only."""
    while True:
        net = netlist.inputs_of[instance][0]
        if net in netlist.port_of:
            return netlist.port_of[net]
        drivers = netlist.drivers[net]
        if not drivers or not drivers[0].startswith(("input", "hold")):
            return None
        instance = drivers[0]


def hold_chains(netlist):
    """Hold buffers by where their chain starts and ends."""
    counts = Counter()
    for instance in netlist.master:
        if not instance.startswith("hold"):
            continue
        drivers = [driver for net in netlist.inputs_of[instance] for driver in netlist.drivers[net]]
        if any(driver.startswith("hold") for driver in drivers):
            continue
        chain = {instance}
        queue = deque([instance])
        pins = set()
        while queue:
            current = queue.popleft()
            for net in netlist.outputs_of[current]:
                for sink, pin in netlist.sinks[net]:
                    if not sink.startswith("hold"):
                        pins.add(pin)
                    elif sink not in chain:
                        chain.add(sink)
                        queue.append(sink)
        port = input_port(netlist, instance)
        if port:
            counts[f"after {interface(port)} inputs"] += len(chain)
        elif "SI" in pins:
            counts["on a scan path"] += len(chain)
        else:
            counts["elsewhere"] += len(chain)
    return counts


def listing(counter):
    items = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{name} {count}" for name, count in items)


def main(arguments):
    detail = "--detail" in arguments
    arguments = [argument for argument in arguments if argument != "--detail"]
    if len(arguments) < 3:
        sys.exit(__doc__)
    synth_path, def_path, lef_paths = arguments[0], arguments[1], arguments[2:]
    outputs = read_lef(lef_paths)

    # synthesis
    synth = read_verilog(synth_path, outputs)
    if not synth.master:
        sys.exit(f"no cells in {synth_path}")
    check_masters(synth, outputs)
    labels = {}
    for instance, master in synth.master.items():
        unit = named_unit(instance)
        if unit:
            labels[instance] = unit
    synth_cells = {instance for instance, master in synth.master.items()
                   if not master.startswith("fakeregfile")}
    synth_unit = spread(synth, labels, synth_cells)
    missing = synth_cells - synth_unit.keys()
    if missing:
        sys.exit(f"{len(missing)} synthesized cells reach no unit, such as {min(missing)}")

    # final layout
    final = read_def(def_path, outputs)
    if not final.master or not final.drivers:
        sys.exit(f"no cells or nets in {def_path}")
    check_masters(final, outputs)
    kinds = {}
    kept = {}
    seeds = {}
    for instance, master in final.master.items():
        kind = kind_of(instance, master)
        if kind == "physical":
            continue
        if kind == "macro":
            seeds[instance] = named_unit(instance)
        elif instance in synth_unit:
            kept[instance] = synth_unit[instance]
        elif kind is None:
            sys.exit(f"layout cell {instance} ({master}) is of no known kind")
        else:
            kinds[instance] = kind
    added = {instance for instance, kind in kinds.items() if kind in UNIT_KINDS}
    seeds.update((instance, kind) for instance, kind in kinds.items() if instance not in added)
    final_unit = spread(final, {**seeds, **kept}, added)
    missing = kinds.keys() - final_unit.keys()
    if missing:
        sys.exit(f"{len(missing)} layout cells reach no unit, such as {min(missing)}")

    # tables
    order = sorted(set(UNITS.values()), key=list(UNITS.values()).index)
    flops = Counter(synth_unit[instance] for instance in synth_cells
                    if synth.master[instance].startswith("DFF"))
    synthesized = Counter(synth_unit[instance] for instance in synth_cells)
    surviving = Counter(kept.values())
    by_kind = defaultdict(Counter)
    for instance, kind in kinds.items():
        by_kind[kind][final_unit[instance]] += 1
    placed = Counter(surviving)
    for kind in UNIT_KINDS:
        placed.update(by_kind[kind])
    shared = [kind for kind, _ in KINDS if kind in by_kind and kind not in UNIT_KINDS]
    for kind in shared:
        placed[kind] += sum(by_kind[kind].values())

    print("\t".join(["unit", "flops", "synthesis", "kept", *UNIT_KINDS, "placed"]))
    rows = [(unit, flops[unit], synthesized[unit], surviving[unit],
             *(by_kind[kind][unit] for kind in UNIT_KINDS), placed[unit])
            for unit in order + shared]
    rows.append(("total", *(sum(column) for column in list(zip(*rows))[1:])))
    for row in rows:
        print("\t".join(str(value) for value in row))

    if detail:
        print()
        removed = Counter(synth_unit[instance] for instance in synth_cells if instance not in kept)
        physical = Counter(master.split("_")[0] for master in final.master.values()
                           if kind_of("", master) == "physical")
        print("hold buffers\t" + listing(hold_chains(final)))
        print("synthesized cells gone from the layout\t" + listing(removed))
        print("taps and fill, not counted\t" + listing(physical))


if __name__ == "__main__":
    main(sys.argv[1:])
