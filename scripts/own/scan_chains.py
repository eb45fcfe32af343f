#!/usr/bin/python3
# ==============================================================================
# scan_chains.py : trace scan chains through tile and top netlists
# ==============================================================================

import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class ChainError(Exception):
    pass


class Level:
    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in self.bits(cell, pins):
                net = self.find(net)
                if self.is_output(cell, pin):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for port, direction in module.directions.items():
            bounds = module.widths.get(port)
            if bounds is None:
                names = [port]
            else:
                high, low = bounds
                step = -1 if high >= low else 1
                names = [f"{port}[{i}]" for i in range(high, low + step, step)]
            for name in names:
                self.ports.setdefault(self.find(name), []).append((name, direction))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def bits(self, cell, pins):
        for pin, nets in pins.items():
            yield from netlist.bit_pins(self.macros.get(cell), pin, nets)

    def is_output(self, cell, pin):
        macro = self.macros.get(cell)
        if macro is not None:
            return macro.directions.get(pin.split("[")[0]) == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN")

    def output_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        for name, net in self.bits(cell, pins):
            if name == pin:
                return self.find(net)
        raise ChainError(f"{instance} has no pin {pin}")

    def next_stops(self, net, inversions=0, depth=0):
        """Scan inputs, tile scan inputs and scan output ports that a net reaches through buffers."""
        if depth > 64:
            raise ChainError(f"buffer path from {net} deeper than 64 cells")
        stops = []
        for name, direction in self.ports.get(net, []):
            if direction == "output" and name.startswith("scan_out["):
                stops.append(("port", name, inversions))
        for instance, pin in self.loads.get(net, []):
            cell = self.module.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif cell in self.macros and pin.startswith("scan_in["):
                stops.append(("tile", (instance, pin), inversions))
            elif BUFFER.match(cell) and pin == "A":
                stops += self.next_stops(self.output_net(instance, "Y"), inversions, depth + 1)
            elif INVERTER.match(cell) and pin == "A":
                stops += self.next_stops(self.output_net(instance, "Y"), inversions + 1, depth + 1)
        return stops

    def scan_flops(self):
        return [name for name, (cell, _) in self.module.instances.items() if SCAN_FLOP.match(cell)]


def trace(level, port, tile_chains):
    """Follows one chain from a scan input port to a scan output port."""
    net = level.find(port)
    flops, inversions, tiles, seen = 0, 0, [], set()
    while True:
        stops = level.next_stops(net)
        if len(stops) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
            raise ChainError(f"{port}: after {flops} flops the chain reaches {where}")
        kind, name, more = stops[0]
        inversions += more
        if kind == "port":
            return {"out": name, "flops": flops, "inversions": inversions, "tiles": tiles, "members": seen}
        if kind == "flop":
            if name in seen:
                raise ChainError(f"{port}: loop at {name}")
            seen.add(name)
            flops += 1
            inversions += 1
            net = level.output_net(name, "QN")
            continue
        instance, pin = name
        if pin not in tile_chains:
            raise ChainError(f"{port}: tile pin {instance}/{pin} starts no tile chain")
        inner = tile_chains[pin]
        if (instance, pin) in seen:
            raise ChainError(f"{port}: enters {instance}/{pin} twice")
        seen.add((instance, pin))
        flops += inner["flops"]
        inversions += inner["inversions"]
        tiles.append(f"{instance}/{pin}")
        net = level.output_net(instance, inner["out"])


def chains_of(level, tile_chains):
    inputs = sorted((name for names in level.ports.values() for name, direction in names
                     if direction == "input" and name.startswith("scan_in[")),
                    key=lambda name: int(name[8:-1]))
    if not inputs:
        raise ChainError(f"{level.module.name} has no scan_in ports")
    return {port: trace(level, port, tile_chains) for port in inputs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", help="top netlist, with the tile as a macro")
    parser.add_argument("--tile-module", default="vxu_tile")
    parser.add_argument("--plusargs", required=True, help="bench arguments written here")
    arguments = parser.parse_args()

    try:
        tile_modules = netlist.read(arguments.tile)
        if arguments.tile_module not in tile_modules:
            raise ChainError(f"{arguments.tile} holds no module {arguments.tile_module}")
        tile = Level(tile_modules[arguments.tile_module], {})
        tile_chains = chains_of(tile, {})
        chains, level, name = tile_chains, tile, arguments.tile_module
        if arguments.top:
            top_modules = netlist.read(arguments.top)
            tops = [module for module in top_modules.values() if module.name != arguments.tile_module]
            if len(tops) != 1:
                raise ChainError(f"{arguments.top} holds {len(tops)} modules besides the tile")
            level = Level(tops[0], {arguments.tile_module: tile_modules[arguments.tile_module]})
            chains, name = chains_of(level, tile_chains), tops[0].name
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"error: {error}")
        return 1

    failed = False
    print(f"{'chain':<14} {'out':<14} {'flops':>6} {'inv':>5}  through")
    for port, chain in chains.items():
        through = " ".join(chain["tiles"]) or "-"
        print(f"{port:<14} {chain['out']:<14} {chain['flops']:>6} {chain['inversions']:>5}  {through}")
        if chain["out"] != port.replace("scan_in", "scan_out"):
            print(f"error: {port} ends on {chain['out']}")
            failed = True

    # Every scan flop of the level sits on one chain
    members = set().union(*(chain["members"] for chain in chains.values()))
    stray = [flop for flop in level.scan_flops() if flop not in members]
    print(f"{name}: {len(chains)} chains, {len(level.scan_flops())} scan flops of its own, {len(stray)} on no chain")
    if stray:
        print("error: scan flops on no chain: " + " ".join(stray[:10]))
        failed = True
    if arguments.top:
        used = {member for chain in chains.values() for member in chain["members"] if isinstance(member, tuple)}
        tiles = [instance for instance, (cell, _) in level.module.instances.items() if cell == arguments.tile_module]
        unused = [f"{instance}/{pin}" for instance in tiles for pin in tile_chains if (instance, pin) not in used]
        if unused:
            print("error: tile chains reached from no top port: " + " ".join(unused))
            failed = True

    with open(arguments.plusargs, "w") as handle:
        for port, chain in chains.items():
            index = int(port[8:-1])
            handle.write(f"+chain_{index}={chain['flops']}:{chain['inversions'] % 2}\n")
        handle.write(f"+chains={len(chains)}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
