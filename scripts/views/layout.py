import os
import re
import sys

import klayout.db as kdb

views, ports_file, die_text = sys.argv[1:4]
expected_die = [float(value) for value in die_text.split()]


def fail(message):
    print(f"views-check: FAIL {message}")
    sys.exit(1)


def bits(name, width, indices=None):
    if width == 1 and indices is None:
        return [name]
    return [f"{name}[{index}]" for index in indices]


# module dce of the netlist
netlist = {}
with open(f"{views}/dce.v") as channel:
    inside = False
    for line in channel:
        if re.match(r"\s*module\s+dce\s*\(", line):
            inside = True
        elif inside and re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line) if inside else None
        if match:
            direction, high, low, name = match.groups()
            indices = range(int(low), int(high) + 1) if high is not None else None
            for bit in bits(name, 1, indices):
                netlist[bit] = direction
if not inside or not netlist:
    fail("dce.v has no module dce with ports")

# the abstract and the timing models, as the tools read them
size = None
lef = {}
models = {"slow": {}, "fast": {}}
supplies = {"slow": {}, "fast": {}}
with open(ports_file) as channel:
    for line in channel:
        words = line.split()
        if words[0] == "size":
            size = [float(words[1]), float(words[2])]
        elif words[0] == "lef":
            name = words[1].strip("{}")
            box = [float(value) for value in words[5:9]]
            lef.setdefault(name, {"direction": words[2], "use": words[3], "shapes": []})
            lef[name]["shapes"].append((words[4], box))
        elif words[0] == "lib":
            corner, name, direction, width, is_bus, is_supply = words[1:]
            if is_supply == "1":
                supplies[corner][name] = direction
                continue
            indices = None
            if is_bus == "1":
                widths = {bit for bit in netlist if bit.startswith(name + "[")}
                indices = range(int(width))
                if len(widths) != int(width):
                    fail(f"dce_{corner}.lib bus {name} has {width} bits, dce.v {len(widths)}")
            for bit in bits(name, int(width), indices):
                models[corner][bit] = direction
        else:
            fail(f"unparsed line in {ports_file}: {line.strip()}")
if size is None or not lef or not models["slow"] or not models["fast"]:
    fail(f"{ports_file} lacks the abstract or a timing model")

# pins, directions and bus widths
for corner, ports in models.items():
    for bit in sorted(set(ports) | set(netlist)):
        if bit not in ports:
            fail(f"dce_{corner}.lib has no pin {bit} of dce.v")
        if bit not in netlist:
            fail(f"dce_{corner}.lib pin {bit} is no port of dce.v")
        if ports[bit] != netlist[bit]:
            fail(f"dce_{corner}.lib pin {bit} is {ports[bit]}, dce.v says {netlist[bit]}")
    if supplies[corner] and sorted(supplies[corner]) != ["VDD", "VSS"]:
        fail(f"dce_{corner}.lib supply pins {sorted(supplies[corner])}")
signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("power", "ground")}
for bit in sorted(set(signals) | set(netlist)):
    if bit not in signals:
        fail(f"dce.lef has no pin {bit} of dce.v")
    if bit not in netlist:
        fail(f"dce.lef pin {bit} is no port of dce.v")
    if signals[bit]["direction"] != netlist[bit]:
        fail(f"dce.lef pin {bit} is {signals[bit]['direction']}, dce.v says {netlist[bit]}")
if sorted((name, pin["use"]) for name, pin in lef.items() if name not in signals) != [("VDD", "power"), ("VSS", "ground")]:
    fail(f"dce.lef supply pins {sorted(set(lef) - set(signals))}, not VDD and VSS")
print(f"views-check: {len(netlist)} signal bits agree in dce.v, dce.lef, dce_slow.lib and dce_fast.lib")

# die of the layout and of the frozen outline
layout = kdb.Layout()
layout.read(f"{views}/dce.gds")
top = layout.cell("dce")
if top is None:
    fail("dce.gds has no cell dce")
die_layer = layout.find_layer(235, 0)
if die_layer is None:
    fail("dce.gds has no DIEAREA shape (235/0)")
die = top.dbbox_per_layer(die_layer)
if abs(die.left) > 1e-6 or abs(die.bottom) > 1e-6:
    fail(f"dce.gds die starts at {die.left}, {die.bottom}")
width, height = die.width(), die.height()
for label, figure in (("dce.lef SIZE", size), ("the frozen outline", expected_die)):
    if abs(figure[0] - width) > 1e-6 or abs(figure[1] - height) > 1e-6:
        fail(f"{label} is {figure[0]} x {figure[1]} um, the die of dce.gds {width} x {height} um")
print(f"views-check: die {width:.2f} x {height:.2f} um in dce.gds, dce.lef and the frozen outline")

# macro rows, as the pin placement derived them. The GDS of the line buffer is empty,
# so each placement takes the outline of the kit's abstract.
with open(f"{os.environ['FLOW_HOME']}/platforms/asap7/lef/fakeram_256x64.lef") as channel:
    ram_size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", channel.read())
if ram_size is None:
    fail("fakeram_256x64.lef has no SIZE")
ram_outline = kdb.DBox(0, 0, float(ram_size.group(1)), float(ram_size.group(2)))
rams = [ram_outline.transformed(instance.dcplx_trans) for instance in top.each_inst()
        if instance.cell.name == "fakeram_256x64"]
if len(rams) != 8:
    fail(f"dce.gds places {len(rams)} fakeram_256x64, not 8")
south_row_top = max(box.top for box in rams if box.bottom < height / 2)
north_row_bottom = min(box.bottom for box in rams if box.bottom >= height / 2)
rows_east = max(box.right for box in rams)

# edge, layer and span of each interface
regions = [
    (r"(feat|offs)_.*", "west", "M4", south_row_top + 2, north_row_bottom - 2),
    (r"wgt_.*", "north", "M5", width / 2, width - 4),
    (r"psum_.*", "east", "M4", height / 2 - 25, height / 2 + 25),
    (r"core_clk", "south", "M5", width / 2, width / 2),
    (r"apb_.*|core_rst_n|apb_rst_n|scan_.*", "south", "M5", rows_east + 4, width - 4),
]
signal_layers = {f"M{level}" for level in range(1, 8)}
tolerance = 0.1
for name, pin in sorted(lef.items()):
    for layer, (left, bottom, right, top_edge) in pin["shapes"]:
        if name in signals and layer not in signal_layers:
            fail(f"dce.lef pin {name} on {layer}, signal pins are on M1 to M7")
        if name not in signals and layer != "M9":
            fail(f"dce.lef supply pin {name} on {layer}, not M9")
    if name not in signals:
        continue
    rule = next((rule for rule in regions if re.fullmatch(rule[0], name)), None)
    if rule is None:
        fail(f"dce.lef pin {name} belongs to no interface of the floorplan")
    pattern, edge, layer, low, high = rule
    for shape_layer, (left, bottom, right, top_edge) in pin["shapes"]:
        on_edge = {"west": abs(left) < 1e-6, "east": abs(right - width) < 1e-6,
                   "south": abs(bottom) < 1e-6, "north": abs(top_edge - height) < 1e-6}[edge]
        along = (bottom + top_edge) / 2 if edge in ("west", "east") else (left + right) / 2
        if shape_layer != layer or not on_edge or not low - tolerance <= along <= high + tolerance:
            fail(f"dce.lef pin {name} at {left:.3f} {bottom:.3f} on {shape_layer}, "
                 f"expected on the {edge} edge on {layer} between {low:.3f} and {high:.3f} um")
print(f"views-check: {len(signals)} signal pins on their edges and layers, VDD and VSS on M9")
