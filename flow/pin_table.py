#!/usr/bin/env python3
"""Pin file: every signal port of the final DEF, in the edge order of flow/pins.tcl"""
import re
import sys

def_path, pins_tcl, out_path = sys.argv[1:4]


# Expand the lists of flow/pins.tcl, where a:b stands for the bits a to b
def pin_list(name):
    with open(pins_tcl) as file:
        body = re.search(r"set %s \{(.*?)\}" % name, file.read(), re.S).group(1)
    names = []
    for entry in body.split():
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
        if bus:
            names += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        elif re.fullmatch(r"\w+", entry):
            names.append(entry)
        else:
            sys.exit(f"pin table: unread entry {entry} in {pins_tcl}")
    return names


south = pin_list("south_pins")
west = pin_list("west_pins")

# Read the die and the pins of the DEF
units = None
die = None
pins = {}
with open(def_path) as file:
    in_pins = False
    pin = None
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers]
        elif words[0] == "PINS":
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[0] == "-":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            pins[words[1]] = pin
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
        elif in_pins and "LAYER" in words and pin is not None and "layer" not in pin:
            pin["layer"] = words[words.index("LAYER") + 1]
            corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            pin["box"] = [float(value) / units for corner in corners[:2] for value in corner]
        elif in_pins and ("FIXED" in words or "PLACED" in words) and pin is not None:
            x, y = (float(value) / units for value in re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line).groups())
            pin["at"] = (x, y)
            pin["orient"] = words[-2]
if units is None or die is None or not pins:
    sys.exit(f"pin table: no units, die or pins in {def_path}")

# Place each signal port, its shape turned with the pin as the DEF says
rows = []
signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
missing = sorted(set(signals) - set(south) - set(west)) + sorted(set(south + west) - set(signals))
if missing:
    sys.exit(f"pin table: ports not in both the DEF and the pin lists: {missing[:10]}")
for side, names in (("south", south), ("west", west)):
    last = None
    for name in names:
        pin = signals[name]
        x0, y0, x1, y1 = pin["box"]
        if pin["orient"] in ("E", "W", "FE", "FW"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        x, y = pin["at"]
        centre = (x + (x0 + x1) / 2, y + (y0 + y1) / 2)
        size = (x1 - x0, y1 - y0)
        on_edge = centre[1] - size[1] / 2 <= die[1] + 1e-6 if side == "south" else centre[0] - size[0] / 2 <= die[0] + 1e-6
        if not on_edge:
            sys.exit(f"pin table: {name} is not on the {side} edge")
        along = centre[0] if side == "south" else centre[1]
        if last is not None and along <= last:
            sys.exit(f"pin table: {name} at {along:.3f} um breaks the {side} order of {pins_tcl}")
        last = along
        rows.append((name, pin["direction"].lower(), side, pin["layer"], centre, size))

# Write the table
with open(out_path, "w") as file:
    file.write("order,port,direction,side,layer,x_um,y_um,width_um,height_um\n")
    for order, (name, direction, side, layer, centre, size) in enumerate(rows):
        file.write(f"{order},{name},{direction},{side},{layer},{centre[0]:.3f},{centre[1]:.3f},{size[0]:.3f},{size[1]:.3f}\n")
south_count = sum(1 for row in rows if row[2] == "south")
print(f"pin table: {len(rows)} ports, {south_count} south and {len(rows) - south_count} west, written to {out_path}")
