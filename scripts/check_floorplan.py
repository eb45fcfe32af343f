#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan and scan checks of a placed level
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 60.0
UTILIZATION_TOLERANCE = 2.5
CHANNEL_LIMIT_UM = 10.0
CENTRE_TOLERANCE_UM = 5.0
EDGE_TOLERANCE_UM = 0.5
TOP_LAYER = {"tile": "M6", "top": "M7"}
TILE_CHAINS = 4
TOP_CORE_CHAINS = range(32, 40)
TOP_AXI_CHAIN = 40
TILES = 8

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
FILL = re.compile(r"^(FILLER|DECAP)")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(?:override\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design["units"] = units
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / units for value in area.groups())

    rows = []
    for words in re.findall(r"^ROW\s+(.*?);", text, re.M):
        fields = words.split()
        site, x, y = fields[1], float(fields[2]), float(fields[3])
        count = int(fields[fields.index("DO") + 1])
        step = float(fields[fields.index("STEP") + 1])
        rows.append((site, x / units, y / units, count, step / units))
    design["rows"] = rows

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units,
                         words[index + 5])
        components[name] = {"master": master, "place": place}
    design["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "layer": None, "place": None, "net": words[words.index("NET") + 1]
               if "NET" in words else words[1]}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[pin["name"]] = pin
    design["pins"] = pins

    nets = {}
    for words in def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        nets[name] = connections
    design["nets"] = nets
    return design


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
class Results:
    def __init__(self):
        self.failed = False

    def report(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        self.failed |= not passed


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net
        self.port_net = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net

    def master(self, component):
        return self.design["components"][component]["master"]

    def direction(self, component, pin):
        macro = self.macros.get(self.master(component), {"pins": {}})
        return macro["pins"].get(pin, "INPUT")

    def loads(self, net):
        return [(component, pin) for component, pin in self.design["nets"].get(net, [])
                if component == "PIN" or self.direction(component, pin) == "INPUT"]

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            if self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def output_net(self, component, pin):
        return self.net_of.get((component, pin))

    def buffer_output(self, component):
        for pin, direction in self.macros[self.master(component)]["pins"].items():
            if direction == "OUTPUT":
                return self.output_net(component, pin)
        return None

    # Follows a scan net through buffers to the next scan input, tile scan pin
    # or output port.
    def next_scan_stop(self, net, tile_master):
        pending = [net]
        stops = []
        while pending:
            current = pending.pop()
            for component, pin in self.loads(current):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                    continue
                master = self.master(component)
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append((component, pin))
                elif master == tile_master and pin.startswith("scan_in"):
                    stops.append((component, pin))
                elif BUFFER.match(master) and pin == "A":
                    pending.append(self.buffer_output(component))
        return stops

    # Traces a clock pin back through buffers, inverters and clock gates to
    # the port that drives it.
    def clock_root(self, component):
        net = self.output_net(component, "CLK")
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if CLOCK_GATE.match(master):
                net = self.output_net(driver[0], "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.output_net(driver[0], "A")
            else:
                return None
        return None


def trace_chain(netlist, port_in, port_out, tile_master):
    net = netlist.port_net.get(port_in)
    flops = []
    tiles = []
    for _ in range(200000):
        if net is None:
            return flops, tiles, "%s is not connected" % port_in
        stops = netlist.next_scan_stop(net, tile_master)
        if len(stops) != 1:
            return flops, tiles, "net %s reaches %d scan inputs" % (net, len(stops))
        component, pin = stops[0]
        if component == "PIN":
            if pin != port_out:
                return flops, tiles, "ends at %s" % pin
            return flops, tiles, None
        if pin == "SI":
            flops.append(component)
            net = netlist.output_net(component, "QN")
        else:
            tiles.append((component, pin))
            net = netlist.output_net(component, pin.replace("scan_in", "scan_out"))
    return flops, tiles, "does not end"


def bus_bits(pins, name):
    bits = {}
    for pin in pins:
        match = re.match(r"^%s\[(\d+)\]$" % re.escape(name), pin)
        if match:
            bits[int(match.group(1))] = pins[pin]
        elif pin == name:
            bits[0] = pins[pin]
    return bits


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_layers(results, level, settings):
    layer = settings.get("MAX_ROUTING_LAYER", "unset")
    results.report("routing_layers", layer == TOP_LAYER[level],
                   "MAX_ROUTING_LAYER %s, limit %s" % (layer, TOP_LAYER[level]))


def row_height(design):
    heights = sorted({y for _, _, y, _, _ in design["rows"]})
    return min(upper - lower for lower, upper in zip(heights, heights[1:]))


def check_utilization(results, design, macros):
    height = row_height(design)
    core = sum(count * step * height for _, _, _, count, step in design["rows"])
    cells = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if FILL.match(master):
            continue
        if master not in macros:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        cells += width * height
    utilization = 100.0 * cells / core if core else 0.0
    passed = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE and not unknown
    detail = "%.1f%% (%.0f um2 of cells over %.0f um2 of core), target %.0f +- %.1f%%" % (
        utilization, cells, core, UTILIZATION_TARGET, UTILIZATION_TOLERANCE)
    if unknown:
        detail += ", no LEF for %s" % " ".join(sorted(unknown))
    results.report("utilization", passed, detail)


def edge_of(design, pin):
    xmin, ymin, xmax, ymax = design["die"]
    x, y = pin["place"]
    if abs(x - xmin) <= EDGE_TOLERANCE_UM:
        return "west"
    if abs(x - xmax) <= EDGE_TOLERANCE_UM:
        return "east"
    if abs(y - ymin) <= EDGE_TOLERANCE_UM:
        return "south"
    if abs(y - ymax) <= EDGE_TOLERANCE_UM:
        return "north"
    return "inside"


def check_pin_groups(results, design, groups):
    faults = []
    for names, edge, layers in groups:
        for name in names:
            bits = bus_bits(design["pins"], name)
            if not bits:
                faults.append("%s missing" % name)
                continue
            for bit, pin in bits.items():
                if pin["place"] is None:
                    faults.append("%s unplaced" % pin["name"])
                    continue
                if edge_of(design, pin) != edge:
                    faults.append("%s on the %s edge" % (pin["name"], edge_of(design, pin)))
                if pin["layer"] not in layers:
                    faults.append("%s on %s" % (pin["name"], pin["layer"]))
            used = {pin["layer"] for pin in bits.values()}
            if len(layers) > 1 and len(bits) > 1 and used != set(layers):
                faults.append("%s uses %s only" % (name, " ".join(sorted(used))))
    results.report("pins", not faults, "; ".join(faults[:8]) if faults else
                   "every port group on its edge and layers")


def check_bit_order(results, design, buses, descending):
    faults = []
    for name in buses:
        bits = bus_bits(design["pins"], name)
        heights = [bits[bit]["place"][1] for bit in sorted(bits) if bits[bit]["place"]]
        pairs = zip(heights, heights[1:])
        if descending:
            wrong = sum(1 for low, high in pairs if high >= low)
        else:
            wrong = sum(1 for low, high in pairs if high <= low)
        if wrong:
            faults.append("%s out of order at %d bits" % (name, wrong))
    direction = "north to south" if descending else "south to north"
    results.report("pin_order", not faults, "; ".join(faults) if faults else
                   "bits run %s along their edges" % direction)


def check_centre(results, design, names):
    xmin, _, xmax, _ = design["die"]
    centre = (xmin + xmax) / 2
    faults = []
    for name in names:
        pin = design["pins"].get(name)
        if pin is None or pin["place"] is None or abs(pin["place"][0] - centre) > CENTRE_TOLERANCE_UM:
            faults.append(name)
    results.report("clock_pins", not faults, "off the centre: %s" % " ".join(faults) if faults
                   else "%s within %.0f um of the centre" % (" ".join(names), CENTRE_TOLERANCE_UM))


def check_tile_chains(results, design, netlist):
    flops = {name for name, component in design["components"].items()
             if REGISTER.match(component["master"])}
    lengths = []
    stitched = set()
    faults = []
    for chain in range(TILE_CHAINS):
        chain_flops, _, fault = trace_chain(netlist, "scan_in[%d]" % chain, "scan_out[%d]" % chain, None)
        if fault:
            faults.append("chain %d: %s" % (chain, fault))
        lengths.append(len(chain_flops))
        stitched.update(chain_flops)
    off_chain = flops - stitched
    if off_chain:
        faults.append("%d registers on no chain, such as %s" % (len(off_chain), sorted(off_chain)[0]))
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("lengths %s differ by more than one" % lengths)
    results.report("chains", not faults, "; ".join(faults) if faults else
                   "%d chains of %s flops, every register stitched" % (TILE_CHAINS, lengths))


def check_top_chains(results, design, netlist, tile_master):
    flops = {name for name, component in design["components"].items()
             if REGISTER.match(component["master"])}
    tiles = sorted(tile_components(design, tile_master),
                   key=lambda name: design["components"][name]["place"][1])
    faults = []
    stitched = set()
    crooked = []
    for row, tile in enumerate(tiles):
        for chain in range(TILE_CHAINS):
            port = 4 * row + chain
            chain_flops, crossed, fault = trace_chain(netlist, "scan_in[%d]" % port,
                                                      "scan_out[%d]" % port, tile_master)
            if fault or chain_flops or crossed != [(tile, "scan_in[%d]" % chain)]:
                crooked.append(str(port))
    if crooked:
        faults.append("chains %s do not run straight through their tiles" % " ".join(crooked))
    core_lengths = []
    for port in list(TOP_CORE_CHAINS) + [TOP_AXI_CHAIN]:
        chain_flops, crossed, fault = trace_chain(netlist, "scan_in[%d]" % port,
                                                  "scan_out[%d]" % port, tile_master)
        if fault or crossed:
            faults.append("chain %d: %s" % (port, fault or "passes a tile"))
        roots = {netlist.clock_root(flop) for flop in chain_flops}
        wanted = "axi_clk" if port == TOP_AXI_CHAIN else "clk"
        if roots - {wanted}:
            faults.append("chain %d holds flops of %s" % (port, " ".join(sorted(map(str, roots - {wanted})))))
        if port != TOP_AXI_CHAIN:
            core_lengths.append(len(chain_flops))
        stitched.update(chain_flops)
    off_chain = flops - stitched
    if off_chain:
        faults.append("%d registers on no chain, such as %s" % (len(off_chain), sorted(off_chain)[0]))
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append("core chain lengths %s differ by more than one" % core_lengths)
    results.report("chains", not faults, "; ".join(faults) if faults else
                   "tile chains straight to their ports, core chains of %s flops, axi_clk chain of %d"
                   % (core_lengths, len(chain_flops)))


def tile_components(design, tile_master):
    return [name for name, component in design["components"].items()
            if component["master"] == tile_master]


def check_macros(results, design, macros, tile_master):
    tiles = sorted(tile_components(design, tile_master),
                   key=lambda name: design["components"][name]["place"][1])
    if len(tiles) != TILES:
        results.report("orientation", False, "%d tiles, expected %d" % (len(tiles), TILES))
        results.report("channels", False, "tiles missing")
        return
    faults = []
    for row, name in enumerate(tiles):
        orient = design["components"][name]["place"][2]
        wanted = "FS" if row % 2 == 0 else "N"
        if orient != wanted:
            faults.append("%s is %s, expected %s" % (name, orient, wanted))
        index = re.findall(r"\d+", name)
        if index and int(index[-1]) != row:
            faults.append("%s is tile row %d" % (name, row))
    results.report("orientation", not faults, "; ".join(faults) if faults else
                   "lower tile of each pair mirrored, tile 0 at the south")

    height = macros[tile_master]["size"][1]
    widths = []
    for lower, upper in zip(tiles, tiles[1:]):
        top_of_lower = design["components"][lower]["place"][1] + height
        widths.append(design["components"][upper]["place"][1] - top_of_lower)
    wide = [width for width in widths if width > CHANNEL_LIMIT_UM or width < 0]
    results.report("channels", not wide, "%s um, limit %.1f um" % (
        " ".join("%.2f" % width for width in widths), CHANNEL_LIMIT_UM))
    return tiles


def check_stream_rows(results, design, macros, tile_master, tiles):
    height = macros[tile_master]["size"][1]
    faults = []
    for name in ("stream_e_in", "stream_w_out", "stream_e_out", "stream_w_in"):
        bits = bus_bits(design["pins"], name)
        for bit, pin in bits.items():
            row = bit // 128
            if row >= len(tiles) or pin["place"] is None:
                continue
            base = design["components"][tiles[row]]["place"][1]
            if not base - CHANNEL_LIMIT_UM <= pin["place"][1] <= base + height + CHANNEL_LIMIT_UM:
                faults.append("%s beside tile row %d's neighbours" % (pin["name"], row))
    results.report("stream_rows", not faults, "; ".join(faults[:8]) if faults else
                   "each tile row's stream bits beside that row")


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
def check_tile(results, design, macros, settings):
    control = ["clk", "rst_n", "scan_en", "scan_in", "scan_out", "instr_valid", "instr",
               "coef_load", "coef_index", "coef_data", "busy"]
    check_utilization(results, design, macros)
    check_pin_groups(results, design, [
        (["e_in", "w_thru", "w_res", "w_res_we"], "west", ("M4", "M6")),
        (["w_in", "e_thru", "e_res", "e_res_we"], "east", ("M4", "M6")),
        (control, "south", ("M5",)),
    ])
    check_bit_order(results, design, ["e_in", "w_thru", "w_res", "w_in", "e_thru", "e_res"], True)
    check_centre(results, design, ["clk"])
    check_tile_chains(results, design, Netlist(design, macros))
    check_layers(results, "tile", settings)


def check_top(results, design, macros, settings):
    tile_master = "vxu_tile"
    south = ["clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_in", "scan_out",
             "instr_valid", "instr_data"]
    south += sorted({re.sub(r"\[\d+\]$", "", pin) for pin in design["pins"]
                     if pin.startswith("s_axi_")})
    tiles = check_macros(results, design, macros, tile_master)
    check_pin_groups(results, design, [
        (["stream_e_in", "stream_w_out"], "west", ("M4", "M6")),
        (["stream_e_out", "stream_w_in"], "east", ("M4", "M6")),
        (south, "south", ("M5",)),
    ])
    check_bit_order(results, design, ["stream_e_in", "stream_w_out", "stream_e_out",
                                      "stream_w_in"], False)
    if tiles:
        check_stream_rows(results, design, macros, tile_master, tiles)
    check_centre(results, design, ["clk", "axi_clk"])
    check_top_chains(results, design, Netlist(design, macros), tile_master)
    check_layers(results, "top", settings)


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan.")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    results = Results()
    if args.level == "tile":
        check_tile(results, design, macros, settings)
    else:
        check_top(results, design, macros, settings)
    print("floorplan check %s" % ("FAILED" if results.failed else "passed"))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
