#!/usr/bin/env python3
# ==============================================================================
# open_pins.py : clears the tile abstract's obstructions over its pins
# ==============================================================================
"""The abstract's obstructions are the tile's shapes grown until they merge,
and along the edges they swallow the signal pins, which the top's router then
cannot reach. Each signal pin, widened across the edge by the clearance, is
cut out of the obstructions on its layer. Wires of other nets inside a cut,
listed in the second file, are put back. The LEF is rewritten in place."""

import re
import sys

# An access wire must keep 0.072 um from an obstruction wider than 0.025 um on
# M4 and M5 (the kit's spacing table), so the cut leaves 0.08 um beside a pin.
CLEARANCE = 0.08

# The tile keeps the tracks beside its M4 and M5 pins free for 0.3 um past
# each pin's inner end (edge_keepout.tcl), and the cut goes as far, so that
# no obstruction stands ahead of or beside a line end of the top's on the
# pin. The pin's own net may go on inside the cut: no other net can reach
# that part of the track, since the pin closes it at the edge and the tracks
# beside it are empty.
FORWARD = {"M4": 0.3, "M5": 0.3}

# The layers below the pins carry no signal pin, and the top has no reason to
# route inside the tile on them. The abstract's obstructions there follow the
# tile's shapes, and the top's router ran M3 wires through their gaps along
# the tile's side edges (609 pieces, 292 um in the release 1.1 top of commit
# f413181), one of which broke the deck's corner-to-corner spacing against
# the tile's own M3 at sign-off (record 019). Each of these layers is
# obstructed over the whole outline.
WHOLE = ("M1", "M2", "M3")

path = sys.argv[1]
text = open(path).read()

# Signal pin shapes by layer, each with its net
windows = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if "USE POWER" in body or "USE GROUND" in body:
        continue
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        if found and layer:
            x0, y0, x1, y1 = map(float, found.groups())
            ahead = FORWARD.get(layer, 0.0)
            if x1 - x0 > y1 - y0:
                # West or east edge: the pin runs in from x = 0 or from the east
                west = x0 <= 0.001
                box = (x0 if west else x0 - ahead, y0 - CLEARANCE,
                       x1 + ahead if west else x1, y1 + CLEARANCE)
            else:
                south = y0 <= 0.001
                box = (x0 - CLEARANCE, y0 if south else y0 - ahead,
                       x1 + CLEARANCE, y1 + ahead if south else y1)
            windows.setdefault(layer, []).append((box, name))


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [rect]
    pieces = []
    if cy0 > y0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    low, high = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        pieces.append((x0, low, cx0, high))
    if cx1 < x1:
        pieces.append((cx1, low, x1, high))
    return pieces


size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
if not size:
    sys.exit("open_pins: no SIZE in %s" % path)
width, height = float(size.group(1)), float(size.group(2))
for layer in WHOLE:
    if layer in windows:
        sys.exit("open_pins: %s carries signal pins and cannot be obstructed whole" % layer)

start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
lines = []
layer = None
cut_count = 0
for line in text[start + 1:end].splitlines():
    found = re.match(r"\s*LAYER (\S+)", line)
    if found:
        layer = found.group(1)
        lines.append(line)
        if layer in WHOLE:
            lines.append("     RECT  0.000 0.000 %.3f %.3f ;" % (width, height))
        continue
    found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
    if found and layer in WHOLE:
        continue
    if not found or layer not in windows:
        lines.append(line)
        continue
    pieces = [tuple(map(float, found.groups()))]
    for cut, _ in windows[layer]:
        pieces = [piece for rect in pieces for piece in subtract(rect, cut)]
    if len(pieces) != 1 or pieces[0] != tuple(map(float, found.groups())):
        cut_count += 1
    for x0, y0, x1, y1 in pieces:
        if x1 - x0 > 1e-4 and y1 - y0 > 1e-4:
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1))

# Other nets' wires inside a cut go back as obstructions. The cut once
# uncovered a neighbour's wire running inwards beside a pin, and the top's
# router put an access wire on it (an LVS short at the top).
# A wire of a pin's own net is never given back inside that pin's own cut,
# where it overlapped the pin of a neighbour two tracks away and closed the
# pin to the top's router (272 end-of-line markers).
own_windows = {}
for layer, layer_windows in windows.items():
    for box, pin_net in layer_windows:
        own_windows.setdefault((layer, pin_net), []).append(box)

given_back = set()
for line in open(sys.argv[2]):
    layer, x0, y0, x1, y1, net = line.split()
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    nets = net.split(",")
    for (cx0, cy0, cx1, cy1), pin_net in windows.get(layer, []):
        if pin_net in nets or cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            continue
        pieces = [(max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1))]
        for own in nets:
            for own_box in own_windows.get((layer, own), []):
                pieces = [piece for rect in pieces for piece in subtract(rect, own_box)]
        for piece in pieces:
            if piece[2] - piece[0] > 1e-4 and piece[3] - piece[1] > 1e-4:
                given_back.add((layer,) + piece)
for layer in sorted({box[0] for box in given_back}):
    lines.append("    LAYER %s ;" % layer)
    for _, x0, y0, x1, y1 in sorted(box for box in given_back if box[0] == layer):
        lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1))

open(path, "w").write(text[:start + 1] + "\n".join(lines) + text[end:])
by_layer = ", ".join("%s %d" % (layer, sum(1 for box in given_back if box[0] == layer))
                     for layer in sorted({box[0] for box in given_back}))
print("open_pins: %d obstructions cut around %d pins, %d wires of other nets given back (%s)"
      % (cut_count, sum(map(len, windows.values())), len(given_back), by_layer or "none"))
