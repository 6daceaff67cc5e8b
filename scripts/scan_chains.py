#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
KIT = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "Z"}

BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
           "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
           "clkdlybuf4s50"}
INVERTERS = {"inv", "clkinv", "clkinvlp"}
CLOCK_GATES = {"sdlclkp", "dlclkp"}
AND_OR = {"and2", "and3", "and4", "or2", "or3", "or4"}
NAND_NOR = {"nand2", "nand3", "nand4", "nor2", "nor3", "nor4"}
MUXES = {"mux2": 0, "mux2i": 1}
LATCHES = {"dlxtp": 0, "dlxtn": 1}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)


class NetlistError(Exception):
    pass


def family(master):
    return re.sub(r"_\d+$", "", master[len(KIT):]) if master.startswith(KIT) else None


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.parse(stream)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def parse(self, stream):
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def expression():
            if stream[position] == ")":
                return []
            token = take()
            if token == "{":
                nets = []
                while True:
                    nets.extend(expression())
                    if take() == "}":
                        return nets
            name = token[1:] if token.startswith("\\") else token
            if position < len(stream) and stream[position] == "[":
                take()
                index = take()
                if take() != "]":
                    raise NetlistError(f"part select on {name} is not supported")
                name = f"{name}[{index}]"
            if re.match(r"\d+'", token):
                return [None]
            return [name]

        def declaration(kind):
            names = []
            width = None
            token = take()
            if token == "[":
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
                token = take()
            while True:
                names.append(token[1:] if token.startswith("\\") else token)
                token = take()
                if token == ";":
                    break
                token = take()
            for name in names:
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)

        while position < len(stream):
            token = take()
            if token == "module":
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                declaration(token)
            elif token == "assign":
                target = expression()
                if take() != "=":
                    raise NetlistError("malformed assign")
                source = expression()
                if take() != ";":
                    raise NetlistError("malformed assign")
                if len(target) != 1 or len(source) != 1 or source[0] is None:
                    raise NetlistError(f"unsupported assign to {target}")
                self.alias[target[0]] = source[0]
            elif token == "endmodule":
                break
            else:
                master = token
                name = take()
                name = name[1:] if name.startswith("\\") else name
                if take() != "(":
                    raise NetlistError(f"cannot parse the instance {name} of {master}")
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise NetlistError(f"cannot parse the pins of {name}")
                    pin = take()
                    take()
                    pins[pin] = expression()
                    take()
                if take() != ";":
                    raise NetlistError(f"cannot parse the end of {name}")
                self.instances[name] = (master, pins)

        for name, (master, pins) in self.instances.items():
            kit_cell = master.startswith(KIT)
            for pin, nets in pins.items():
                output = pin in OUTPUT_PINS if kit_cell else pin.startswith("dout")
                for net in nets:
                    if net is None:
                        continue
                    net = self.net(net)
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for port in self.outputs:
            self.loads.setdefault(self.net(port), []).append((None, port))

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets or nets[0] is None:
            return None
        return self.net(nets[0])


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.phases = {}

    def clock_phase(self, net, depth=0):
        """0 where the net follows clk_scan, 1 where it is inverted, None where clk_scan does not reach it."""
        if net in self.phases:
            return self.phases[net]
        if depth > 200:
            raise NetlistError(f"clock path too deep at {net}")
        self.phases[net] = None
        netlist = self.netlist
        phase = None
        if net == netlist.net("clk_scan"):
            phase = 0
        elif net in netlist.driver:
            instance, _ = netlist.driver[net]
            master, pins = netlist.instances[instance]
            kind = family(master)
            inverting = 0
            inputs = []
            if kind in BUFFERS:
                inputs = ["A"]
            elif kind in INVERTERS:
                inputs, inverting = ["A"], 1
            elif kind in CLOCK_GATES:
                inputs = ["CLK"]
            elif kind in MUXES:
                inputs, inverting = ["A0", "A1"], MUXES[kind]
            elif kind in AND_OR or kind in NAND_NOR:
                inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
                inverting = 1 if kind in NAND_NOR else 0
            found = set()
            for pin in inputs:
                source = netlist.pin_net(instance, pin)
                if source is not None:
                    value = self.clock_phase(source, depth + 1)
                    if value is not None:
                        found.add((pin, value))
            if len(found) > 1:
                raise NetlistError(f"clk_scan reaches {instance} ({master}) on more than one input")
            if found:
                phase = found.pop()[1] ^ inverting
        self.phases[net] = phase
        return phase

    def edge(self, instance, clock_pin, falling):
        net = self.netlist.pin_net(instance, clock_pin)
        phase = None if net is None else self.clock_phase(net)
        if phase is None:
            raise NetlistError(f"the {clock_pin} pin of {instance} is not clocked from clk_scan")
        return phase ^ falling

    def element(self, instance):
        """('flop', edge) or ('latch', opening edge); edge 0 is the rising edge of clk_scan."""
        master = self.netlist.instances[instance][0]
        kind = family(master)
        pins = self.netlist.instances[instance][1]
        if kind and kind.startswith("sdf"):
            if "CLK_N" in pins:
                return "flop", self.edge(instance, "CLK_N", 1)
            return "flop", self.edge(instance, "CLK", 0)
        if kind in LATCHES:
            pin = "GATE_N" if LATCHES[kind] else "GATE"
            return "latch", self.edge(instance, pin, LATCHES[kind])
        raise NetlistError(f"{instance} ({master}) cannot sit in a scan chain")

    def targets(self, net, inverted):
        """Scan inputs reached from a net through buffers and inverters: (instance or None, pin, inverted)."""
        netlist = self.netlist
        found = []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin, inverted))
                    continue
                kind = family(netlist.instances[instance][0])
                if kind is None:
                    continue
                if kind.startswith("sdf") and pin == "SCD":
                    found.append((instance, pin, inverted))
                elif kind in LATCHES and pin == "D" and instance.startswith("scan_lockup_"):
                    found.append((instance, pin, inverted))
                elif kind in BUFFERS and pin == "A":
                    pending.append((netlist.pin_net(instance, "X"), inverted))
                elif kind in INVERTERS and pin == "A":
                    pending.append((netlist.pin_net(instance, "Y"), inverted ^ 1))
        return found

    def follow(self, starts, inverted, where):
        found = [target for net, flip in starts if net is not None for target in self.targets(net, inverted ^ flip)]
        if not found:
            raise NetlistError(f"the chain ends at {where} without reaching a scan input or scan_out")
        if len(found) > 1:
            names = ", ".join(f"{instance or 'port'}/{pin}" for instance, pin, _ in found[:4])
            raise NetlistError(f"the chain forks after {where} into {names}")
        return found[0]

    def chain(self, index):
        netlist = self.netlist
        port = f"scan_in[{index}]"
        if port not in netlist.inputs:
            raise NetlistError(f"no port {port}")
        members = []
        latches = 0
        half_cycles = 0
        instance, pin, inverted = self.follow([(netlist.net(port), 0)], 0, port)
        first = (instance, pin)
        seen = set()
        while instance is not None:
            if instance in seen:
                raise NetlistError(f"chain {index} runs in a loop through {instance}")
            seen.add(instance)

            # A flop takes a value at its first active edge after the value settles. A latch passes
            # it at once while open, or else at its next opening edge.
            kind, edge = self.element(instance)
            if kind == "flop":
                members.append(instance)
                half_cycles += 1 if (half_cycles + 1) % 2 == edge else 2
            else:
                latches += 1
                half_cycles += 0 if half_cycles % 2 == edge else 1

            outputs = [(netlist.pin_net(instance, "Q"), 0), (netlist.pin_net(instance, "Q_N"), 1)]
            instance, pin, inverted = self.follow(outputs, inverted, instance)
        if pin != f"scan_out[{index}]":
            raise NetlistError(f"chain {index} from scan_in[{index}] ends at {pin}")
        # A value launched just after a rising edge is sampled at scan_out just before a later rising edge.
        return {"members": members, "latches": latches, "length": half_cycles // 2, "inverted": inverted, "first": first}


def scan_enable_faults(netlist):
    """Scan flops whose SCE does not follow scan_en through buffers."""
    source = netlist.net("scan_en")
    faults = []
    for name, (master, _) in netlist.instances.items():
        kind = family(master)
        if not (kind and kind.startswith("sdf")):
            continue
        net = netlist.pin_net(name, "SCE")
        while net is not None and net != source and net in netlist.driver:
            instance, _ = netlist.driver[net]
            if family(netlist.instances[instance][0]) not in BUFFERS:
                break
            net = netlist.pin_net(instance, "A")
        if net != source:
            faults.append(name)
    return faults


def sed_text(text, replacement=False):
    special = r"\/&" if replacement else r"\/.[]*^$"
    return "".join("\\" + char if char in special else char for char in text)


def connection_text(netlist, instance, pin):
    """The connection as write_verilog spells it, for a sed on the netlist."""
    nets = netlist.instances[instance][1][pin]
    name = nets[0]
    for port in netlist.inputs | netlist.outputs:
        if name == port:
            return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--arguments", help="plusargs for the testbench")
    parser.add_argument("--swap", help="sed script that swaps the scan inputs of chains 0 and 1")
    parser.add_argument("--members", help="file of the flops of each chain in shift order: CHAIN POSITION INSTANCE")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        tracer = Tracer(netlist)
        chains = [tracer.chain(index) for index in range(CHAINS)]

        scan_flops = {name for name, (master, _) in netlist.instances.items()
                      if (family(master) or "").startswith("sdf")}
        counted = {}
        for chain in chains:
            for name in chain["members"]:
                counted[name] = counted.get(name, 0) + 1
        twice = sorted(name for name, count in counted.items() if count > 1)
        missing = sorted(scan_flops - set(counted))
        if twice:
            raise NetlistError(f"{len(twice)} scan flops sit in two chains, first {twice[0]}")
        if missing:
            raise NetlistError(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
        unenabled = scan_enable_faults(netlist)
        if unenabled:
            raise NetlistError(f"{len(unenabled)} scan flops take SCE from elsewhere than scan_en, first {unenabled[0]}")
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_chains: FAIL ({error})")
        return 1

    for index, chain in enumerate(chains):
        print(f"scan_chains: chain {index}: {len(chain['members'])} flops, {chain['latches']} lockup latches, "
              f"length {chain['length']}{', inverted' if chain['inverted'] else ''}")
    print(f"scan_chains: {len(scan_flops)} scan flops, each in exactly one of {CHAINS} chains")

    if options.arguments:
        words = [f"+length{index}={chain['length']}" for index, chain in enumerate(chains)]
        words.append("+invert=%d" % sum(chain["inverted"] << index for index, chain in enumerate(chains)))
        with open(options.arguments, "w") as handle:
            handle.write("\n".join(words) + "\n")
    if options.members:
        with open(options.members, "w") as handle:
            for index, chain in enumerate(chains):
                for position, name in enumerate(chain["members"]):
                    handle.write(f"{index} {position} {name}\n")
    if options.swap:
        texts = [connection_text(netlist, *chains[index]["first"]) for index in (0, 1)]
        pins = [chains[index]["first"][1] for index in (0, 1)]
        marker = "scan_chains_swap"
        with open(options.swap, "w") as handle:
            handle.write(f"s/\\.{pins[0]}({sed_text(texts[0])})/.{pins[0]}({marker})/\n")
            handle.write(f"s/\\.{pins[1]}({sed_text(texts[1])})/.{pins[1]}({sed_text(texts[0], True)})/\n")
            handle.write(f"s/\\.{pins[0]}({marker})/.{pins[0]}({sed_text(texts[1], True)})/\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
