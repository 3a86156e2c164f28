#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import itertools
import re
import sys
from pathlib import Path

from check_floorplan import chain_bounds

PASS_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CLOCK_GATES = re.compile(r"^ICG")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Fault(Exception):
    pass


# LEF
def read_lef(paths):
    """Signal pins of every macro and cell, with their directions."""
    masters = {}
    for path in paths:
        master = pin = None
        use = direction = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        masters[master][pin] = direction
                    pin = None
                elif master and words[1] == master:
                    master = None
    return masters


# DEF
def def_name(text):
    return text.replace("\\", "")


def def_statements(handle, sections):
    """Statements of the given DEF sections, each as its section, the text before its first '+' and the rest."""
    section = None
    parts = []
    for line in handle:
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if len(words) == 3 and words[0] in sections and words[2] == ";":
                section = words[0]
            elif words[:1] == ["DESIGN"]:
                yield "DESIGN", words[1], ""
            continue
        if stripped.startswith("END " + section):
            if parts:
                raise Fault(f"{section} ends inside a statement")
            section = None
            continue
        if not stripped:
            continue
        parts.append(stripped)
        if stripped.endswith(";"):
            text = " ".join(parts)[:-1].strip()
            parts = []
            if not text.startswith("- "):
                raise Fault(f"cannot read this {section} statement: {text[:80]}")
            head, _, rest = text[2:].partition(" + ")
            yield section, head.strip(), "+ " + rest if rest else ""
    if section is not None:
        raise Fault(f"no END {section} in the DEF")


def read_def(path):
    ports = {}
    instances = {}
    nets = {}
    design = None
    with open(path) as handle:
        for section, head, rest in def_statements(handle, ("COMPONENTS", "PINS", "NETS")):
            if section == "DESIGN":
                design = head
            elif section == "PINS":
                port = def_name(head.split()[0])
                if re.search(r"\+ (SPECIAL|USE (POWER|GROUND))\b", rest):
                    continue
                direction = re.search(r"\+ DIRECTION (\w+)", rest)
                net = re.search(r"\+ NET (\S+)", rest)
                ports[port] = (direction.group(1) if direction else None, def_name(net.group(1)) if net else None)
            elif section == "COMPONENTS":
                words = head.split()
                if def_name(words[0]) in instances:
                    raise Fault(f"two instances read as {def_name(words[0])}")
                instances[def_name(words[0])] = [words[1], {}]
            else:
                name, _, members = head.partition(" ")
                if def_name(name) in nets:
                    raise Fault(f"two nets read as {def_name(name)}")
                nets[def_name(name)] = [(def_name(owner), def_name(pin)) for owner, pin in CONNECTION.findall(members)]
    if design is None:
        raise Fault(f"{path} names no design")
    for section, found in (("COMPONENTS", instances), ("PINS", ports), ("NETS", nets)):
        if not found:
            raise Fault(f"{path} has no {section}")
    return design, ports, instances, nets


# NETLIST
class Netlist:
    def __init__(self, design, ports, instances, nets, masters):
        self.design = design
        self.ports = ports
        self.instances = instances
        self.masters = masters
        self.drivers = collections.defaultdict(list)
        self.nets = nets
        unknown = sorted({master for master, _ in instances.values() if master not in masters})
        if unknown:
            raise Fault(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")
        for net, members in nets.items():
            for owner, pin in members:
                if owner == "PIN":
                    if pin not in ports:
                        raise Fault(f"net {net} names port {pin}, which the DEF does not list")
                    if ports[pin][0] == "INPUT":
                        self.drivers[net].append(("PIN", pin))
                    continue
                if owner not in instances:
                    raise Fault(f"net {net} names instance {owner}, which the DEF does not list")
                master = instances[owner][0]
                if pin not in masters[master]:
                    raise Fault(f"net {net} names pin {pin} of {owner}, which {master} does not have")
                instances[owner][1][pin] = net
                if masters[master][pin] == "OUTPUT":
                    self.drivers[net].append((owner, pin))

    def driver(self, net, context):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise Fault(f"{context}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def port_net(self, port):
        if port not in self.ports or self.ports[port][1] is None:
            raise Fault(f"port {port} is missing or unconnected")
        return self.ports[port][1]

    def is_register(self, instance):
        master = self.instances[instance][0]
        pins = self.masters[master]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return "CLK" in pins and not CLOCK_GATES.match(master) and set(outputs) <= {"Q", "QN"} and bool(outputs)

    def is_scan_flop(self, instance):
        pins = self.masters[self.instances[instance][0]]
        return {"SI", "SE", "QN", "CLK"} <= set(pins)


def trace_chain(netlist, index):
    """Flops from scan_in[index] to scan_out[index], the inverter cells on each link (scan_in to the
    first flop, flop to flop, and the last flop to scan_out), and the parity at scan_out."""
    context = f"chain {index}"
    net = netlist.port_net(f"scan_out[{index}]")
    flops = []
    links = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            raise Fault(f"{context}: the path from scan_out loops at net {net}")
        seen.add(net)
        owner, pin = netlist.driver(net, context)
        if owner == "PIN":
            if pin != f"scan_in[{index}]":
                raise Fault(f"{context}: scan_out[{index}] traces back to port {pin}")
            links.append(inverters)
            break
        master, pins = netlist.instances[owner]
        if netlist.is_scan_flop(owner) and pin == "QN":
            if not master.startswith("SDFH"):
                raise Fault(f"{context}: {owner} is a {master}, not a rising-edge scan flop")
            flops.append(owner)
            links.append(inverters)
            inverters = 0
            net = pins.get("SI")
        elif PASS_CELLS.match(master) and len(netlist.masters[master]) == 2:
            if INVERTERS.match(master):
                inverters += 1
            net = pins.get("A")
        else:
            raise Fault(f"{context}: the path passes through {owner} ({master}, pin {pin})")
        if net is None:
            raise Fault(f"{context}: {owner} has its input open")
    if not flops:
        raise Fault(f"{context}: scan_in[{index}] reaches scan_out[{index}] through no flop")
    flops.reverse()
    links.reverse()
    return flops, links, (len(flops) + sum(links)) % 2


def clock_source(netlist, net, memo):
    """Clock port behind a net, through buffers, inverters and clock gates, and whether it arrives inverted."""
    path = []
    while net not in memo:
        if len(path) > 256:
            raise Fault(f"clock net {net} traces back through more than 256 cells")
        owner, pin = netlist.driver(net, "clock")
        if owner == "PIN":
            memo[net] = (pin, False)
            break
        master, pins = netlist.instances[owner]
        if CLOCK_GATES.match(master):
            path.append((net, False))
            net = pins.get("CLK")
        elif PASS_CELLS.match(master) and len(netlist.masters[master]) == 2:
            path.append((net, bool(INVERTERS.match(master))))
            net = pins.get("A")
        else:
            raise Fault(f"clock net {net} is driven by {owner} ({master})")
        if net is None:
            raise Fault(f"{owner} has its clock input open")
    port, inverted = memo[net]
    for entry, inverting in reversed(path):
        inverted ^= inverting
        memo[entry] = (port, inverted)
    return port, inverted


# VERILOG
def escaped(name):
    return "\\" + name + " "


def write_verilog(netlist, path):
    buses = collections.OrderedDict()
    for port, (direction, _) in netlist.ports.items():
        match = BIT.match(port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    open_wires = 0
    lines = [f"// Written by scripts/scan_chains.py from the layout DEF, for simulation only.",
             f"module {netlist.design} ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction)
        if kind is None:
            raise Fault(f"port {base} has direction {direction}")
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {kind} {width}{base};")
    # A net named as a whole port is that port, since an escaped plain name
    # is the same identifier.
    for net in netlist.nets:
        if net not in buses:
            lines.append(f"  wire {escaped(net)};")
        elif buses[net][1]:
            raise Fault(f"net {net} has the name of a bus port")
    for port, (direction, net) in netlist.ports.items():
        if net is None or net in buses:
            continue
        if direction == "INPUT":
            lines.append(f"  assign {escaped(net)} = {port};")
        else:
            lines.append(f"  assign {port} = {escaped(net)};")
    for instance, (master, connections) in netlist.instances.items():
        pins = netlist.masters[master]
        if not pins:
            continue
        groups = collections.OrderedDict()
        for pin in pins:
            match = BIT.match(pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = pin
            else:
                groups[pin] = None
        terms = []
        for group, bits in groups.items():
            if bits is None:
                if group in connections:
                    terms.append(f".{group}({escaped(connections[group])})")
                continue
            parts = []
            for bit in range(max(bits), -1, -1):
                net = connections.get(bits.get(bit))
                if net is None:
                    net = f"open_{open_wires}"
                    lines.append(f"  wire {net};")
                    open_wires += 1
                    parts.append(net)
                else:
                    parts.append(escaped(net))
            terms.append(f".{group}({{{', '.join(parts)}}})")
        lines.append(f"  {master} {escaped(instance)} ({', '.join(terms)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# DESCRIPTION
Chain = collections.namedtuple("Chain", "flops links parity clock")
UNTRACED = Chain([], [], 0, "-")

DESCRIPTION_COLUMNS = ["chain", "scan_in", "scan_out", "clock", "length", "position", "instance", "cell",
                       "link_inversion", "parity"]


def description_rows(netlist, chains):
    """One row for each flop and one for scan_out. link_inversion is 1 where the link into the element
    inverts (the previous flop's QN and any inverter cells on the way); parity is 1 where the element
    holds the complement of the bit that entered at scan_in."""
    for index, chain in enumerate(chains):
        common = [index, f"scan_in[{index}]", f"scan_out[{index}]", chain.clock, len(chain.flops)]
        parity = 0
        for position, (flop, inverters) in enumerate(zip(chain.flops, chain.links)):
            link = (inverters + (position > 0)) % 2
            parity ^= link
            yield common + [position, flop, netlist.instances[flop][0], link, parity]
        link = (chain.links[-1] + 1) % 2
        parity ^= link
        yield common + [len(chain.flops), f"scan_out[{index}]", "-", link, parity]


def write_description(netlist, chains, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(DESCRIPTION_COLUMNS)
        writer.writerows(description_rows(netlist, chains))


def compare_description(path, chains):
    """Faults of a chain description against the traced chains. Columns that a description lacks
    (the placement stage's has no length, cell or link_inversion) are passed over."""
    rows = collections.defaultdict(list)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = reader.fieldnames or []
        missing = [name for name in ("chain", "scan_in", "scan_out", "clock", "position", "instance", "parity")
                   if name not in columns]
        if missing:
            return [f"{path}: no column {', '.join(missing)}"]
        for line, row in enumerate(reader, 2):
            if None in row or None in row.values():
                return [f"{path} line {line}: {len(columns)} columns expected"]
            try:
                rows[int(row["chain"])].append(row)
            except ValueError:
                return [f"{path} line {line}: chain {row['chain']} is not a number"]
    faults = []
    for index, chain in enumerate(chains):
        listed = rows.get(index, [])
        if not listed:
            faults.append(f"chain {index}: the description has no rows for it")
            continue
        try:
            positions = [int(row["position"]) for row in listed]
            parities = [int(row["parity"]) for row in listed]
            links = [int(row["link_inversion"]) for row in listed] if "link_inversion" in columns else None
            lengths = {int(row["length"]) for row in listed} if "length" in columns else None
        except ValueError as error:
            faults.append(f"chain {index}: the description holds a field that is not a number ({error})")
            continue
        if positions != list(range(len(listed))):
            faults.append(f"chain {index}: the description's positions do not run 0, 1, 2 ... in order")
            continue
        names = [row["instance"] for row in listed if not row["instance"].startswith("scan_out")]
        if names != chain.flops:
            first = next((n for n, (a, b) in enumerate(zip(names, chain.flops)) if a != b),
                         min(len(names), len(chain.flops)))
            faults.append(f"chain {index}: the description lists {len(names)} flops, the netlist {len(chain.flops)}, "
                          f"first difference at position {first}")
            continue
        if listed[-1]["instance"] != f"scan_out[{index}]":
            faults.append(f"chain {index}: the description ends on {listed[-1]['instance']}, not scan_out[{index}]")
        elif parities[-1] != chain.parity:
            faults.append(f"chain {index}: the description gives parity {parities[-1]} at scan_out, "
                          f"the netlist {chain.parity}")
        if lengths is not None and lengths != {len(chain.flops)}:
            faults.append(f"chain {index}: the description gives length {', '.join(map(str, sorted(lengths)))}, "
                          f"the netlist {len(chain.flops)}")
        if links is not None:
            if [total % 2 for total in itertools.accumulate(links)] != parities:
                faults.append(f"chain {index}: the description's parity does not follow its link inversions")
        ports = {(row["scan_in"], row["scan_out"]) for row in listed}
        if ports != {(f"scan_in[{index}]", f"scan_out[{index}]")}:
            faults.append(f"chain {index}: the description names ports {sorted(ports)}")
        if {row["clock"] for row in listed} != {chain.clock}:
            faults.append(f"chain {index}: the description gives clock {listed[0]['clock']}, the netlist {chain.clock}")
    extra = sorted(set(rows) - set(range(len(chains))))
    if extra:
        faults.append(f"the description lists chains {extra} that the netlist does not have")
    return faults


# PORTS
def chain_ports(netlist):
    """Number of chains, from scan_in[k] and scan_out[k], which must pair up from index 0."""
    indices = {}
    for kind, direction in (("scan_in", "INPUT"), ("scan_out", "OUTPUT")):
        found = set()
        for port, (port_direction, _) in netlist.ports.items():
            if port == kind:
                raise Fault(f"port {port} is not a bus")
            match = BIT.match(port)
            if match and match.group(1) == kind:
                if port_direction != direction:
                    raise Fault(f"port {port} has direction {port_direction}")
                found.add(int(match.group(2)))
        indices[kind] = found
    if not indices["scan_in"]:
        raise Fault("the DEF has no scan_in ports")
    count = max(indices["scan_in"] | indices["scan_out"]) + 1
    faults = []
    for kind, found in indices.items():
        absent = sorted(set(range(count)) - found)
        if absent:
            faults.append(f"no port {kind}[{absent[0]}]" + (f" and {len(absent) - 1} more" if len(absent) > 1 else ""))
    if faults:
        raise Fault(", ".join(faults))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--verilog", type=Path, help="write the netlist here")
    parser.add_argument("--table", type=Path, help="write chain, length and parity here for the testbench")
    parser.add_argument("--description", type=Path, help="the flow's chain description to compare with")
    parser.add_argument("--write-description", type=Path,
                        help="write the chain description of the DEF here, only if no fault is found")
    parser.add_argument("--chain-counts", default="", help="CLOCK:COUNT pairs in chain order, such as clk_core:28")
    parser.add_argument("--max-length", default="", help="flops a chain: one number, or CLOCK:BOUND pairs")
    parser.add_argument("--sync-first", default="", help="pattern of flops on which no chain may end")
    args = parser.parse_args()

    faults = []
    try:
        netlist = Netlist(*read_def(args.def_file), read_lef(args.lef))
        chain_count = chain_ports(netlist)

        # CHAINS
        chains = []
        memo = {}
        owner = {}
        for index in range(chain_count):
            try:
                flops, links, parity = trace_chain(netlist, index)
            except Fault as fault:
                faults.append(str(fault))
                chains.append(UNTRACED)
                continue
            clocks = set()
            for flop in flops:
                if flop in owner:
                    faults.append(f"chain {index}: {flop} is also on chain {owner[flop]}")
                owner[flop] = index
                clock_net = netlist.instances[flop][1].get("CLK")
                if clock_net is None:
                    faults.append(f"chain {index}: {flop} has no clock")
                    continue
                port, inversion = clock_source(netlist, clock_net, memo)
                if inversion:
                    faults.append(f"chain {index}: {flop} is clocked by inverted {port}")
                clocks.add(port)
            if len(clocks) > 1:
                faults.append(f"chain {index}: flops of several clocks ({', '.join(sorted(clocks))})")
            chains.append(Chain(flops, links, parity, ",".join(sorted(clocks)) or "-"))

        # COVERAGE
        registers = [name for name in netlist.instances if netlist.is_register(name)]
        off_chain = [name for name in registers if name not in owner]
        if off_chain:
            faults.append(f"{len(off_chain)} of {len(registers)} registers are on no chain, such as {off_chain[0]}")

        # LIMITS
        if args.chain_counts:
            expected = []
            for pair in args.chain_counts.split():
                clock, count = pair.split(":")
                expected += [clock] * int(count)
            if len(expected) != chain_count:
                faults.append(f"{chain_count} chains at the ports against {len(expected)} in the settings")
            for index, (clock, chain) in enumerate(zip(expected, chains)):
                if chain.flops and chain.clock != clock:
                    faults.append(f"chain {index}: clock {chain.clock}, the settings give {clock}")
        bounds = chain_bounds(args.max_length) if args.max_length else {}
        for index, chain in enumerate(chains):
            if args.max_length and chain.flops and chain.clock not in bounds:
                faults.append(f"chain {index}: no bound for clock {chain.clock} in '{args.max_length}'")
            elif args.max_length and len(chain.flops) > bounds[chain.clock]:
                faults.append(f"chain {index}: {len(chain.flops)} flops, more than {bounds[chain.clock]} ({chain.clock})")
            if chain.flops and args.sync_first and fnmatch.fnmatchcase(chain.flops[-1], args.sync_first):
                faults.append(f"chain {index}: ends on synchronizer stage {chain.flops[-1]}")
        if args.description:
            if not args.description.is_file():
                faults.append(f"chain description {args.description} is missing")
            else:
                faults += compare_description(args.description, chains)

        # OUTPUTS
        print(f"{'chain':>5}  {'clock':<11} {'flops':>5}  parity  last flop")
        for index, chain in enumerate(chains):
            print(f"{index:>5}  {chain.clock:<11} {len(chain.flops):>5}  {chain.parity:>6}  "
                  f"{chain.flops[-1] if chain.flops else '-'}")
        print(f"registers {len(registers)}, on chains {len(owner)}")
        if args.table:
            args.table.write_text("".join(f"{index} {len(chain.flops)} {chain.parity}\n"
                                          for index, chain in enumerate(chains)))
        if args.verilog:
            write_verilog(netlist, args.verilog)
        # The description is read back and compared with the trace, as check-scan compares the
        # placement stage's.
        if args.write_description and not faults:
            write_description(netlist, chains, args.write_description)
            readback = compare_description(args.write_description, chains)
            if readback:
                args.write_description.unlink()
                faults += [f"written description: {fault}" for fault in readback]
            else:
                print(f"description {args.write_description}: {len(chains)} chains, {len(owner)} flops")
    except Fault as fault:
        faults.append(str(fault))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
