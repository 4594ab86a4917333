#!/usr/bin/env python3
# =============================================================================
# eco_cones.py  Changed register cones between two synthesized netlists
# =============================================================================

import argparse
import hashlib
import os
import re
import sys

# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[().,;{}]")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    """Output pins of each cell, from the LEF views."""
    outputs = {}
    cell = pin = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    outputs.setdefault(cell, set())
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin and words[1].startswith("OUTPUT"):
                    outputs[cell].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}        # instance -> (cell, {pin: net})
        self.driver = {}       # net -> (instance, pin) or ("port", name)
        self.loads = {}        # net -> [(instance, pin)]
        self.inputs = set()
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("module", "endmodule", "wire", "output"):
                position = tokens.index(";", position) + 1 if word != "endmodule" else position + 1
                continue
            if word == "input":
                end = tokens.index(";", position)
                self.inputs.update(t for t in tokens[position + 1:end] if t not in ",")
                position = end + 1
                continue
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not expected")
            cell, instance = word, unescape(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise SystemExit(f"{path}: cannot read the statement at {cell} {instance}")
            pins = {}
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." and not tokens[position].startswith("."):
                    raise SystemExit(f"{path}: unexpected token {tokens[position]} in {instance}")
                pin = tokens[position + 1]
                if tokens[position + 3] == "{":
                    end = tokens.index("}", position)
                    bits = [unescape(t) for t in tokens[position + 4:end] if t != ","]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                    position = end + 2
                    continue
                net = unescape(tokens[position + 3]) if tokens[position + 3] != ")" else None
                pins[pin] = net
                position += 5 if net is not None else 4
            position += 2
            if cell not in outputs:
                raise SystemExit(f"{path}: cell {cell} of {instance} has no LEF view")
            self.cells[instance] = (cell, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs[cell]:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for nets in list(self.loads) + list(self.driver):
            if re.sub(r"\[\d+\]$", "", nets) in self.inputs:
                self.driver.setdefault(nets, ("port", nets))

    def is_register(self, instance):
        cell, pins = self.cells[instance]
        return "CLK" in pins and "D" in pins

    def is_leaf(self, instance):
        cell, pins = self.cells[instance]
        return self.is_register(instance) or cell.startswith("RM_") or "GCLK" in pins


# -----------------------------------------------------------------------------
# Functional signatures
# -----------------------------------------------------------------------------
# Each net is simulated on the same random words at the registers, ports and
# macros of both netlists, so nets with equal words have equal logic with
# near certainty. The equivalence check of the finished layout is the proof.
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def read_functions(liberty_files):
    """Output pin functions of each cell, as Python expressions."""
    functions = {}
    cell = pin = None
    for path in liberty_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("*", "&").replace("+", "|").replace("!", "~")
                    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def random_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 256 < WIDTH:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words)[: WIDTH // 8], "little")


def simulate(netlist, functions):
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current is None:
                raise SystemExit("an unconnected input pin is read")
            if re.fullmatch(r"\d+'b[01]", current):
                values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                raise SystemExit(f"net {current} has no driver")
            instance, pin = source
            if instance == "port":
                values[current] = random_word(f"port:{pin}")
                stack.pop()
                continue
            if netlist.is_leaf(instance):
                values[current] = random_word(f"leaf:{register_name(instance)}:{pin}")
                stack.pop()
                continue
            cell, pins = netlist.cells[instance]
            inputs = {p: n for p, n in pins.items() if netlist.driver.get(n, (None,))[0] != instance}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            names = {p: values[n] for p, n in inputs.items()}
            names.update(ZERO=0, ONE=MASK)
            if cell not in functions or pin not in functions[cell]:
                raise SystemExit(f"cell {cell} has no function for pin {pin}")
            values[current] = eval(functions[cell][pin], {}, names) & MASK
            stack.pop()
        return values[net]

    return value


def register_name(instance):
    return instance.split("$")[0]


# -----------------------------------------------------------------------------
# Tcl output
# -----------------------------------------------------------------------------
def braced(text):
    if any(c in text for c in "{}") or text.endswith("\\"):
        raise SystemExit(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


# The layout keeps a register's brackets escaped, as its netlist wrote them
def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_layout_nets(path):
    """Signal net names of the released layout's DEF."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.startswith("    - "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise SystemExit(f"{path}: no NETS section")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the released layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--layout-def", required=True, help="released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="cones for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    old_value = simulate(old, functions)
    new_value = simulate(new, functions)
    layout_nets = read_layout_nets(args.layout_def)

    old_registers = {register_name(i): i for i in old.cells if old.is_register(i)}
    new_registers = {register_name(i): i for i in new.cells if new.is_register(i)}
    removed = sorted(set(old_registers) - set(new_registers))

    # Registers whose next state differs
    changed = []
    added = []
    for name, instance in sorted(new_registers.items()):
        cell, pins = new.cells[instance]
        if name not in old_registers:
            added.append(name)
            changed.append(name)
            continue
        old_cell, old_pins = old.cells[old_registers[name]]
        for pin in sorted(pins):
            if pin in outputs[cell]:
                continue
            if new_value(pins[pin]) != old_value(old_pins.get(pin)):
                if pin in ("CLK", "RESET_B"):
                    raise SystemExit(f"{name}: pin {pin} changed, which the ECO does not handle")
                changed.append(name)
                break

    # Nets of the layout that the new cones can use as they are. A net that is
    # nearly constant is never taken, because its random words say little.
    reuse = {}
    floor, ceiling = WIDTH // 100, WIDTH - WIDTH // 100
    for net, source in old.driver.items():
        if source[0] == "port" or net not in layout_nets:
            continue
        word = old_value(net)
        if floor <= bin(word).count("1") <= ceiling:
            reuse.setdefault(word, net)

    # Registers and macros keep their instance names in the layout
    def layout_name(instance):
        name = register_name(instance)
        if name in old_registers:
            return escaped(old_registers[name])
        if instance in old.cells or name in added:
            return escaped(instance)
        raise SystemExit(f"{instance} of the new netlist is not in the released one")

    # Each added register takes its clock and reset nets from the released
    # register of the same clock and reset whose name is most alike.
    def twin(name):
        cell, pins = new.cells[new_registers[name]]
        best = None
        for other, instance in new_registers.items():
            if other in added:
                continue
            other_pins = new.cells[instance][1]
            if other_pins.get("CLK") != pins.get("CLK") or other_pins.get("RESET_B") != pins.get("RESET_B"):
                continue
            common = len(os.path.commonprefix([name, other]))
            if best is None or common > best[0] or (common == best[0] and other < best[1]):
                best = (common, other)
        if best is None:
            raise SystemExit(f"{name}: no released register shares its clock and reset")
        return escaped(old_registers[best[1]])

    gates = {}
    new_nets = set()
    reused = set()
    stack = []

    def reference(net):
        """How the layout script finds or makes the net."""
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        if source[0] == "port":
            return ["port", source[1]]
        if new.is_leaf(source[0]):
            return ["pin", layout_name(source[0]), source[1]]
        word = new_value(net)
        if word in reuse:
            reused.add(reuse[word])
            return ["net", reuse[word]]
        stack.append(source[0])
        new_nets.add(net)
        return ["new", f"{args.prefix}_{net}"]

    roots = {}
    for name in changed:
        cell, pins = new.cells[new_registers[name]]
        roots[name] = {pin: reference(net) for pin, net in sorted(pins.items())
                       if pin not in outputs[cell] and pin not in ("CLK", "RESET_B") and net is not None}
    while stack:
        instance = stack.pop()
        if instance in gates:
            continue
        cell, pins = new.cells[instance]
        gates[instance] = (cell, {pin: reference(net) if pin not in outputs[cell]
                                  else ["new", f"{args.prefix}_{net}"]
                                  for pin, net in sorted(pins.items()) if net is not None})

    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by flow/eco_cones.py from {args.old} and {args.new}\n")
        handle.write("set eco_added {\n")
        for name in added:
            cell, pins = new.cells[new_registers[name]]
            handle.write(f"  {{{braced(escaped(new_registers[name]))} {cell} {braced(twin(name))}}}\n")
        handle.write("}\nset eco_changed {\n")
        for name in changed:
            refs = " ".join(f"{pin} {{{' '.join(braced(w) for w in ref)}}}" for pin, ref in roots[name].items())
            handle.write(f"  {{{braced(layout_name(new_registers[name]))} {{{refs}}}}}\n")
        handle.write("}\nset eco_gates {\n")
        for instance, (cell, refs) in sorted(gates.items()):
            text = " ".join(f"{pin} {{{' '.join(braced(w) for w in ref)}}}" for pin, ref in refs.items())
            handle.write(f"  {{{braced(args.prefix + '_' + instance)} {cell} {{{text}}}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        lines = [f"registers in the released netlist  {len(old_registers)}",
                 f"registers in the patched netlist   {len(new_registers)}",
                 f"registers added                    {len(added)}",
                 f"registers removed                  {len(removed)}",
                 f"registers with a changed cone      {len(changed) - len(added)}",
                 f"gates brought in                   {len(gates)}",
                 f"nets brought in                    {len(new_nets)}",
                 f"layout nets used by the new gates  {len(reused)}",
                 ""]
        lines += [f"added    {name}" for name in added]
        lines += [f"removed  {name}" for name in removed]
        lines += [f"changed  {name}" for name in changed if name not in added]
        lines += [f"gate     {args.prefix}_{instance} {cell}" for instance, (cell, refs) in sorted(gates.items())]
        handle.write("\n".join(lines) + "\n")
    print(open(args.report).read(), end="")
    if removed:
        print("Registers of the released netlist are missing from the patched one; the ECO does not remove "
              "registers.", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
