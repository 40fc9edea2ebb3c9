#!/usr/bin/env python3
"""Functional ECO netlist: splice, changed registers and their fan-in cones.

usage: cones.py BASE_NETLIST PATCHED_NETLIST OLD_RTL_DIR NEW_RTL_DIR OUT_DIR [PREFIX]

Writes OUT_DIR/eco.v (the release synthesis with every module whose source
changed taken from the patched synthesis), OUT_DIR/registers.txt and
OUT_DIR/cones.tcl, which the ECO script reads. New cells and nets are named
PREFIX_cellN and PREFIX_netN (default abort_eco).

When the top module changes too, the units are joined by new ports, so the
registers of every changed unit are compared and their cones traced across the
flattened top instead of unit by unit. Registers of other units that read a
register added to a changed unit are compared as well.
"""

import glob
import json
import os
import re
import subprocess
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
FLAVOURS = ("RVT", "LVT", "SLVT")


def liberty_files():
    files = []
    for flavour in FLAVOURS:
        files += sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")))
    files = [name for name in files if "FAKE" not in name]
    if len(files) < 15:
        sys.exit(f"cones: Liberty files missing under {LIBERTY}")
    return files


def module_blocks(text):
    blocks = {}
    pattern = r"((?:^\(\*[^\n]*\*\)\n)*)^module\s+(\S+?)\s*\(.*?^endmodule\n"
    for match in re.finditer(pattern, text, re.S | re.M):
        blocks[match.group(2)] = match.group(0)
    return blocks


def base_name(module):
    # $paramod\NAME\P=V and $paramod$HASH\NAME both stand for module NAME
    if module.startswith("\\$paramod"):
        return module.split("\\")[2]
    return module.lstrip("\\")


def changed_modules(old_dir, new_dir):
    names = set()
    for new_path in sorted(glob.glob(os.path.join(new_dir, "*.v"))):
        old_path = os.path.join(old_dir, os.path.basename(new_path))
        new_text = open(new_path).read()
        if os.path.exists(old_path) and open(old_path).read() == new_text:
            continue
        names.update(re.findall(r"^\s*module\s+(\w+)", new_text, re.M))
    return names


def splice(base_text, patched_text, modules, top):
    base = module_blocks(base_text)
    patched = module_blocks(patched_text)
    kept = [name for name in base if base_name(name) not in modules]
    taken = [name for name in patched if base_name(name) in modules]
    if not taken:
        sys.exit(f"cones: the patched netlist has none of the modules {sorted(modules)}")

    # a module that only the patch instantiates, such as a wider synchronizer, is
    # taken too, and a module that nothing instantiates any more is left out
    taken += [name for name in patched if name not in base and name not in taken]
    blocks = {name: base[name] for name in kept}
    blocks.update({name: patched[name] for name in taken})
    while True:
        used = set()
        for name, block in blocks.items():
            for other in blocks:
                if other != name and re.search(rf"^\s+{re.escape(other)}\s", block, re.M):
                    used.add(other)
        unused = [name for name in blocks if name not in used and name != top]
        if not unused:
            break
        for name in unused:
            del blocks[name]
    return "".join(blocks[name] for name in kept + taken if name in blocks)


def yosys_json(netlist, top, path):
    macros = glob.glob(os.path.join(LIBERTY, "fakeram_*.lib"))
    reads = "; ".join(f"read_liberty -lib {name}" for name in liberty_files() + macros)
    script = f"{reads}; read_verilog {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten -separator /; write_json {path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(path) as handle:
        design = json.load(handle)
    return design["modules"][top], design["modules"]


def is_flop(cell_type):
    return cell_type.startswith(("DFF", "SDF", "ASYNC_DFF"))


def register_label(name):
    # Yosys appends the flip-flop type it mapped (busy$_SDFFE_PN0P_), which changes
    # with the reset or enable of the register, so registers pair by name alone
    return re.sub(r"\W", "_", re.sub(r"\$_[A-Z0-9_]+_$", "", name))


def cut_ports(module, scope=None):
    inputs = {}
    outputs = {}
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            label = f"p_{port}_{index}"
            if info["direction"] == "input":
                inputs[label] = bit
            else:
                outputs[label] = bit
    for cell_name, cell in module["cells"].items():
        if is_flop(cell["type"]):
            label = register_label(cell_name)
            inputs[f"q_{label}"] = cell["connections"]["QN"][0]
            if scope is None or scope(cell_name):
                outputs[f"d_{label}"] = cell["connections"]["D"][0]
    return inputs, outputs


def fan_in(module, bits, cells):
    """Names of the gates behind the bits, up to flip-flops and inputs."""
    driver = {}
    for cell_name, cell in module["cells"].items():
        if is_flop(cell["type"]):
            continue
        for pin, value in cell["connections"].items():
            if cells[cell["type"]]["ports"][pin]["direction"] == "output":
                driver[value[0]] = cell_name
    found = set()
    pending = list(bits)
    while pending:
        bit = pending.pop()
        cell_name = driver.get(bit)
        if cell_name is None or cell_name in found:
            continue
        found.add(cell_name)
        cell = module["cells"][cell_name]
        for pin, value in cell["connections"].items():
            if cells[cell["type"]]["ports"][pin]["direction"] == "input":
                pending.append(value[0])
    return found


def cut_module(module, name, inputs, outputs, scope=None, cells=None):
    """The module with every flip-flop cut: its output is the input q_X and its D the output d_X.

    Inputs and outputs that the module lacks are added unused and left out. With a
    scope, only the gates behind the compared outputs are written."""
    own_inputs, own_outputs = cut_ports(module, scope)
    keep = None
    if scope is not None:
        keep = fan_in(module, [own_outputs[label] for label in outputs if label in own_outputs], cells)
    wires = set()

    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        wires.add(bit)
        return f"{name}_n{bit}"

    # clock gates and memory macros have no function for the prover and feed no
    # next-state cone of a register, so they are left out with the flip-flops
    lines = []
    for cell_name, cell in module["cells"].items():
        if is_flop(cell["type"]) or cell["type"].startswith(("ICG", "fakeram")):
            continue
        if keep is not None and cell_name not in keep:
            continue
        label = re.sub(r"\W", "_", cell_name)
        pins = ", ".join(f".{pin}({net(value[0])})" for pin, value in cell["connections"].items())
        lines.append(f"  {cell['type']} {name}_c_{label} ({pins});")
    assigns = [f"  assign {net(own_inputs[label])} = {label};" for label in inputs
               if label in own_inputs and own_inputs[label] not in ("0", "1")]
    assigns += [f"  assign {label} = {net(own_outputs[label])};" for label in outputs]
    header = [f"module {name} ({', '.join(list(inputs) + list(outputs))});"]
    header += [f"  input {label};" for label in inputs]
    header += [f"  output {label};" for label in outputs]
    header += [f"  wire {name}_n{bit};" for bit in sorted(wires)]
    return "\n".join(header + lines + assigns + ["endmodule", ""])


def changed_registers(old, new, work, scope=None, cells=None):
    """Registers of the new module whose next state is not proved equal to the old one."""
    old_in, old_out = cut_ports(old, scope)
    new_in, new_out = cut_ports(new, scope)
    added = sorted(label[2:] for label in new_out if label.startswith("d_") and label not in old_out)
    removed = sorted(label[2:] for label in old_out if label.startswith("d_") and label not in new_out)
    if removed:
        sys.exit(f"cones: registers removed by the patch: {removed}")
    if set(old_out) - set(new_out):
        sys.exit(f"cones: outputs removed by the patch: {sorted(set(old_out) - set(new_out))}")

    # both sides get the union of inputs and the outputs they share, paired by name
    inputs = list(dict.fromkeys(list(old_in) + list(new_in)))
    outputs = list(old_out)
    connections = ", ".join(f".{label}({label})" for label in inputs)
    pair = [f"module pair ({', '.join(inputs)}, {', '.join('x_' + label for label in outputs)});"]
    pair += [f"  input {label};" for label in inputs]
    pair += [f"  output x_{label};" for label in outputs]
    pair += [f"  wire g_{label}, h_{label};" for label in outputs]
    pair.append(f"  gold g ({connections}, {', '.join(f'.{label}(g_{label})' for label in outputs)});")
    pair.append(f"  gate h ({connections}, {', '.join(f'.{label}(h_{label})' for label in outputs)});")
    pair += [f"  assign x_{label} = g_{label} ^ h_{label};" for label in outputs]
    pair.append("endmodule")
    path = os.path.join(work, "cut.v")
    with open(path, "w") as handle:
        handle.write(cut_module(old, "gold", inputs, outputs, scope, cells) + cut_module(new, "gate", inputs, outputs, scope, cells))
        handle.write("\n".join(pair) + "\n")

    # one proof for each output: the two next-state functions never differ
    reads = "; ".join(f"read_liberty -ignore_miss_func {name}" for name in liberty_files())
    proofs = "; ".join(f"sat -prove x_{label} 0 pair" for label in outputs)
    script = f"{reads}; read_verilog {path}; hierarchy -top pair; flatten; opt_clean; {proofs}"
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    log = os.path.join(work, "equiv.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"cones: yosys failed, see {log}")
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)!", result.stdout)
    if len(verdicts) != len(outputs):
        sys.exit(f"cones: {len(verdicts)} proof results for {len(outputs)} outputs in {log}")
    differ = [label for label, verdict in zip(outputs, verdicts) if verdict.endswith("FAIL")]
    changed = sorted(label[2:] for label in differ if label.startswith("d_"))
    others = sorted(label for label in differ if not label.startswith("d_"))
    if others:
        sys.exit(f"cones: module outputs changed outside the registers: {others}")
    compared = sum(1 for label in outputs if label.startswith("d_"))
    return added, changed, compared


def instance_module(netlist_text, top, path):
    block = module_blocks(netlist_text)[top]
    kinds = [kind for kind, name in re.findall(r"^\s+(\S+)\s+\\?(\S+)\s*\(", block, re.M) if name == path]
    if len(kinds) != 1:
        sys.exit(f"cones: no single instance {path} in {top}")
    return base_name(kinds[0])


def reader_units(module, old, units, cells):
    """Instances outside the units whose registers' next state reads a register added to them."""
    old_labels = {register_label(name) for name, cell in old["cells"].items() if is_flop(cell["type"])}
    readers = {}
    for cell_name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cells[cell["type"]]["ports"][pin]["direction"] == "input":
                readers.setdefault(bits[0], []).append((cell_name, pin))
    pending = [cell["connections"]["QN"][0] for name, cell in module["cells"].items()
               if is_flop(cell["type"]) and name.split("/")[0] in units and register_label(name) not in old_labels]
    seen = set()
    found = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell_name, pin in readers.get(bit, []):
            cell = module["cells"][cell_name]
            if is_flop(cell["type"]):
                if pin == "D" and cell_name.split("/")[0] not in units and "/" in cell_name:
                    found.add(cell_name.split("/")[0])
                continue
            for other, bits in cell["connections"].items():
                if cells[cell["type"]]["ports"][other]["direction"] == "output":
                    pending.append(bits[0])
    return found


def instance_path(netlist_text, top, module):
    block = module_blocks(netlist_text)[top]
    paths = [path for kind, path in re.findall(r"^\s+(\S+)\s+\\?(\S+)\s*\(", block, re.M)
             if base_name(kind) == module]
    if len(paths) != 1:
        sys.exit(f"cones: {module} is instantiated {len(paths)} times in {top}")
    return paths[0]


def db_name(path, name):
    name = name.replace("[", "\\[").replace("]", "\\]")
    return f"{path}/{name}" if path else name


def cones(new, flat, registers, path, cells):
    """Gates of the fan-in cones of the registers, with their leaves."""
    driver = {}
    for cell_name, cell in new["cells"].items():
        for pin, bits in cell["connections"].items():
            if cells[cell["type"]]["ports"][pin]["direction"] == "output":
                driver[bits[0]] = (cell_name, pin)
    inputs = {}
    for port, info in new["ports"].items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                inputs[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"

    # Each input port is found in the database as the top-level port that drives it,
    # or as a pin of the flat release netlist on the same net: its driver first, then
    # its readers, since repair may have removed some of them.
    flat_cells = flat["cells"]
    flat_ports = {bit: (port if len(info["bits"]) == 1 else f"{port}[{index}]")
                  for port, info in flat["ports"].items() if info["direction"] == "input"
                  for index, bit in enumerate(info["bits"])}
    pins_of = {}
    for cell_name, cell in flat_cells.items():
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                direction = cells[cell["type"]]["ports"][pin]["direction"]
                pins_of.setdefault(bits[0], []).append((direction != "output", cell_name, pin))
    old_readers = {}
    for port, info in new["ports"].items():
        if info["direction"] != "input":
            continue
        for index, _ in enumerate(info["bits"]):
            label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
            flat_bit = flat["netnames"][f"{path}/{port}" if path else port]["bits"][index]
            candidates = []
            if flat_bit in flat_ports:
                candidates.append(["bterm", flat_ports[flat_bit]])
            for _, cell_name, pin in sorted(pins_of.get(flat_bit, [])):
                candidates.append(["pin", db_name("", cell_name), pin])
            old_readers[label] = candidates

    flop_names = {}
    for cell_name, cell in new["cells"].items():
        if is_flop(cell["type"]):
            flop_names[register_label(cell_name)] = cell_name

    gates = {}
    leaves = {}
    roots = []
    for label in registers:
        flop = flop_names[label]
        roots.append((flop, new["cells"][flop]["connections"]["D"][0]))
    pending = [bit for _, bit in roots]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ("0", "1"):
            leaves[bit] = ("const", bit)
            continue
        if bit in inputs:
            readers = old_readers.get(inputs[bit], [])
            if not readers:
                sys.exit(f"cones: input {inputs[bit]} is on no pin of the release netlist")
            leaves[bit] = ("port", inputs[bit], readers)
            continue
        cell_name, pin = driver[bit]
        cell = new["cells"][cell_name]
        if is_flop(cell["type"]):
            leaves[bit] = ("register", db_name(path, cell_name), pin)
            continue
        gates[cell_name] = cell
        for other, bits in cell["connections"].items():
            if cells[cell["type"]]["ports"][other]["direction"] == "input":
                pending.append(bits[0])
    return roots, gates, leaves


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and re.fullmatch(r"[\w./:$-]+", text):
        return text
    return "{" + text + "}"


def emit(new, old, flat, cells, registers, added, path, unit, prefix, names, nets, done):
    """The flops, gates and leaves of the registers' cones, named for the database.

    A changed register whose mapped type changed keeps its place under its new name,
    which follows its old one."""
    roots, gates, leaves = cones(new, flat, registers, path, cells)
    old_names = {register_label(name): name for name, cell in old["cells"].items() if is_flop(cell["type"])}

    def net_name(bit):
        if bit not in nets:
            nets[bit] = f"{unit}/{prefix}_net{len(nets)}"
        return nets[bit]

    flops = []
    for flop, bit in roots:
        cell = new["cells"][flop]
        state = "added" if register_label(flop) in added else "changed"
        if state == "changed" and old_names[register_label(flop)] != flop:
            flops.append([db_name(path, old_names[register_label(flop)]), cell["type"], state, net_name(bit), "",
                          db_name(path, flop)])
            continue
        flops.append([db_name(path, flop), cell["type"], state, net_name(bit),
                      net_name(cell["connections"]["QN"][0]) if state == "added" else ""])
    gate_list = []
    for cell_name, cell in sorted(gates.items()):
        if cell_name in done:
            continue
        done.add(cell_name)
        names[cell_name] = f"{unit}/{prefix}_cell{len(names)}"
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            pins += [pin, net_name(bits[0])]
        gate_list.append([names[cell_name], cell["type"], pins])
    leaf_list = [[net_name(bit)] + list(value[:2]) + ([value[2]] if len(value) > 2 else [])
                 for bit, value in sorted(leaves.items(), key=lambda item: str(item[0]))]
    return flops, gate_list, leaf_list, len(gates), len(leaves)


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    base_path, patched_path, old_dir, new_dir, out = sys.argv[1:6]
    prefix = sys.argv[6] if len(sys.argv) == 7 else "abort_eco"
    os.makedirs(out, exist_ok=True)

    top = "dce"
    modules = changed_modules(old_dir, new_dir)
    if not modules:
        sys.exit("cones: no source file differs")
    base_text = open(base_path).read()
    eco_text = splice(base_text, open(patched_path).read(), modules, top)
    eco_path = os.path.join(out, "eco.v")
    with open(eco_path, "w") as handle:
        handle.write(eco_text)

    report = [f"changed modules: {' '.join(sorted(modules))}"]
    data = []
    flat, flat_all = yosys_json(base_path, top, os.path.join(out, "flat.json"))
    if top in modules:
        # units joined by new ports: one comparison over the flattened top, limited
        # to the registers of the changed units
        units = {instance_path(base_text, top, module): module for module in modules if module != top}
        new, new_all = yosys_json(eco_path, top, os.path.join(out, f"{top}_new.json"))
        cells = {name: value for name, value in new_all.items() if name != top}
        cells.update({name: value for name, value in flat_all.items() if name != top and name not in cells})
        for path in sorted(reader_units(new, flat, units, cells)):
            units[path] = instance_module(base_text, top, path)
        added, changed, compared = changed_registers(flat, new, out, lambda name: name.split("/")[0] in units, cells)
        report.append(f"{top} (flattened, units {' '.join(sorted(units))}): {compared} registers compared, "
                      f"{len(changed)} changed, {len(added)} added")
        flop_names = {register_label(name): name for name, cell in new["cells"].items() if is_flop(cell["type"])}
        names = {}
        nets = {}
        done = set()
        for unit in sorted(units):
            registers = [label for label in added + changed if flop_names[label].split("/")[0] == unit]
            report += [f"  changed {flop_names[label]}" for label in changed if label in registers]
            report += [f"  added {flop_names[label]}" for label in added if label in registers]
            flops, gate_list, leaf_list, gate_count, leaf_count = emit(
                new, flat, flat, cells, registers, added, "", unit, prefix, names, nets, done)
            report.append(f"  {unit} cones: {gate_count} gates, {leaf_count} inputs")
            data.append((units[unit], unit, flops, gate_list, leaf_list))
    else:
        for module in sorted(modules):
            old, _ = yosys_json(base_path, module, os.path.join(out, f"{module}_old.json"))
            new, new_all = yosys_json(eco_path, module, os.path.join(out, f"{module}_new.json"))
            cells = {name: value for name, value in flat_all.items() if name != top}
            cells.update({name: value for name, value in new_all.items() if name != module})
            added, changed, compared = changed_registers(old, new, out)
            path = instance_path(base_text, top, module)
            report.append(f"{module} ({path}): {compared} registers compared, {len(changed)} changed, {len(added)} added")
            report += [f"  changed {label}" for label in changed]
            report += [f"  added {label}" for label in added]
            flops, gate_list, leaf_list, gate_count, leaf_count = emit(
                new, old, flat, cells, added + changed, added, path, path, prefix, {}, {}, set())
            report.append(f"  cones: {gate_count} gates, {leaf_count} inputs")
            data.append((module, path, flops, gate_list, leaf_list))

    with open(os.path.join(out, "registers.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(out, "cones.tcl"), "w") as handle:
        for module, path, flops, gate_list, leaf_list in data:
            handle.write(f"lappend eco_modules {tcl_word(module)}\n")
            handle.write(f"set eco_flops({module}) {tcl_list(flops)}\n")
            handle.write(f"set eco_gates({module}) {tcl_list(gate_list)}\n")
            handle.write(f"set eco_leaves({module}) {tcl_list(leaf_list)}\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
