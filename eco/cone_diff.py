"""Find the registers that the ECO adds or changes, and the cones to import."""
import argparse
import json
import re
import subprocess
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
REGISTER_MASTERS = ("sg13g2_dfrbpq_", "sg13g2_dfrbp_", "sg13g2_sdfrbpq_")
BUFFER_MASTERS = ("sg13g2_buf_",)
ANONYMOUS = re.compile(r"^_\d+_$")
OUTPUT_PINS = {"Q", "Y", "X", "GCLK", "L_HI", "L_LO"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits_of(value):
    """Nets of a pin's value, most significant first; constants become $const0 and $const1."""
    value = value.strip()
    elements = [value]
    if value.startswith("{"):
        elements = [element for element in re.split(r",(?![^{]*})", value.strip("{} ")) if element.strip()]
    bits = []
    for element in elements:
        element = element.strip()
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-F]+)$", element)
        if match:
            width = int(match.group(1))
            number = int(match.group(3), 16 if match.group(2) == "h" else 2)
            bits.extend(f"$const{(number >> bit) & 1}" for bit in reversed(range(width)))
        elif element.startswith("{") or "'" in element:
            sys.exit(f"cone_diff: unread value {element}")
        else:
            bits.append(net_name(element))
    return bits


def register_base(name):
    """Instance name of a register without the suffix that Yosys gives its cell type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = CELL.match(line)
                if match:
                    current = {"master": match.group(1), "pins": {}}
                    cells[net_name(match.group(2))] = current
                    continue
                match = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
                if match:
                    ports.add(match.group(3))
                continue
            if line.strip() == ");":
                current = None
                continue
            match = PIN.match(line)
            if not match:
                sys.exit(f"cone_diff: unparsed line in {path}: {line.rstrip()}")
            bits = bits_of(match.group(2))
            if len(bits) == 1:
                current["pins"][match.group(1)] = bits[0]
                continue
            for index, bit in enumerate(reversed(bits)):
                current["pins"][f"{match.group(1)}[{index}]"] = bit
    return cells, ports


def liberty_functions(path):
    """Output functions of the library's cells as Python expressions on integers."""
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*cell\s*\(\"?(\w+)\"?\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"^\s*pin\s*\(\"?(\w+)\"?\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell:
                text = match.group(1)
                if "'" in text:
                    sys.exit(f"cone_diff: unread function {text} of {cell}")
                text = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", text)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = text
    return functions


def liberty_texts(path):
    """Output functions of the library's cells as Liberty writes them."""
    texts = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*cell\s*\(\"?(\w+)\"?\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"^\s*pin\s*\(\"?(\w+)\"?\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell:
                texts[(cell, pin)] = match.group(1)
    return texts


class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        sys.exit(f"cone_diff: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        # A register is known by the name of its output net. Synthesis keeps
        # that name, while the instance of merged equal registers may take
        # the name of any of them.
        self.identity = {}
        for name, cell in self.cells.items():
            if not cell["master"].startswith(REGISTER_MASTERS):
                continue
            if not ANONYMOUS.match(cell["pins"]["Q"]):
                self.identity[name] = cell["pins"]["Q"]
            elif not ANONYMOUS.match(name):
                self.identity[name] = "instance " + register_base(name)
        self.signatures = {}

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if cell["master"].startswith(REGISTER_MASTERS)}

    def register_signature(self, name):
        cell = self.cells[name]
        return tuple((pin, self.signature(net)) for pin, net in sorted(cell["pins"].items()) if pin != "Q")

    def is_output(self, cell, pin):
        if cell["master"].startswith("RM_"):
            return "DOUT" in pin
        return pin in OUTPUT_PINS

    def leaf(self, net):
        """The leaf that a net starts from, or None when a gate drives it."""
        if net.startswith("$const"):
            return ("constant", int(net[-1]))
        if net not in self.driver:
            base = re.sub(r"\[\d+\]$", "", net)
            if base in self.ports:
                return ("port", net)
            sys.exit(f"cone_diff: net {net} has no driver")
        name, pin = self.driver[net]
        master = self.cells[name]["master"]
        if master.startswith(REGISTER_MASTERS):
            return ("register", self.identity.get(name, ("anonymous",)), pin)
        if master.startswith("RM_"):
            return ("macro", name, pin)
        if master == "sg13g2_slgcp_1":
            return ("clock_gate", name, pin)
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return ("constant", 1 if master == "sg13g2_tiehi" else 0)
        return None

    def signature(self, net):
        """Structure of a net's cone down to its leaves, buffers left out."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.signatures[top] = leaf
                stack.pop()
                continue
            name, _ = self.driver[top]
            cell = self.cells[name]
            inputs = [(pin, value) for pin, value in sorted(cell["pins"].items()) if not self.is_output(cell, pin)]
            missing = [value for _, value in inputs if value not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            if cell["master"].startswith(BUFFER_MASTERS):
                self.signatures[top] = self.signatures[inputs[0][1]]
            else:
                self.signatures[top] = (cell["master"],) + tuple((pin, self.signatures[value]) for pin, value in inputs)
            stack.pop()
        return self.signatures[net]

    def simulate(self, net, leaf_values, functions, mask, values=None):
        """Value of a net over the patterns that leaf_values gives each leaf."""
        values = {} if values is None else values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                values[top] = leaf_values(leaf)
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            cell = self.cells[name]
            inputs = {pin: value for pin, value in cell["pins"].items() if not self.is_output(cell, pin)}
            missing = [value for value in inputs.values() if value not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell["master"], out_pin)
            if key not in functions:
                sys.exit(f"cone_diff: no function for {key}")
            v = {pin: values[value] for pin, value in inputs.items()}
            values[top] = eval(functions[key]) & mask
            stack.pop()
        return values[net]

    def cone(self, net, found):
        """Gates of a net's cone, buffers included, down to its leaves."""
        stack = [net]
        while stack:
            top = stack.pop()
            if self.leaf(top) is not None:
                continue
            name, _ = self.driver[top]
            if name in found:
                continue
            found.add(name)
            cell = self.cells[name]
            stack.extend(value for pin, value in cell["pins"].items() if not self.is_output(cell, pin))


def cone_leaves(netlist, net):
    """Leaves of a net's cone other than constants."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        leaf = netlist.leaf(top)
        if leaf is not None:
            if leaf[0] != "constant":
                found.add(leaf)
            continue
        cell = netlist.cells[netlist.driver[top][0]]
        stack.extend(value for pin, value in cell["pins"].items() if not netlist.is_output(cell, pin))
    return found


def smt_expression(text, inputs):
    """A Liberty function as an SMT-LIB term over the given input terms."""
    tokens = re.findall(r"[A-Za-z]\w*|[!*+^&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = either()
            if take() != ")":
                sys.exit(f"cone_diff: unread function {text}")
            return term
        return inputs[token]

    def both():
        term = primary()
        while peek() in ("*", "&"):
            take()
            term = f"(and {term} {primary()})"
        return term

    def exclusive():
        term = both()
        while peek() == "^":
            take()
            term = f"(xor {term} {both()})"
        return term

    def either():
        term = exclusive()
        while peek() in ("+", "|"):
            take()
            term = f"(or {term} {exclusive()})"
        return term

    term = either()
    if position != len(tokens):
        sys.exit(f"cone_diff: unread function {text}")
    return term


def smt_cone(netlist, net, prefix, liberty_text, leaf_name, lines):
    """Defines each gate of a net's cone in SMT-LIB and returns the net's term."""
    terms = {}
    stack = [net]
    while stack:
        top = stack[-1]
        if top in terms:
            stack.pop()
            continue
        leaf = netlist.leaf(top)
        if leaf is not None:
            terms[top] = ("true" if leaf[1] else "false") if leaf[0] == "constant" else leaf_name(leaf)
            stack.pop()
            continue
        name, out_pin = netlist.driver[top]
        cell = netlist.cells[name]
        inputs = {pin: value for pin, value in cell["pins"].items() if not netlist.is_output(cell, pin)}
        missing = [value for value in inputs.values() if value not in terms]
        if missing:
            stack.extend(missing)
            continue
        symbol = f"{prefix}{len(lines)}"
        term = smt_expression(liberty_text[(cell["master"], out_pin)], {pin: terms[value] for pin, value in inputs.items()})
        lines.append(f"(define-fun {symbol} () Bool {term})")
        terms[top] = symbol
        stack.pop()
    return terms[net]


def same_function(release, old_net, eco, new_net, functions, liberty_text, exhaustive=20, seconds=60):
    """Whether two cones compute the same function of leaves of equal names.

    Up to 20 leaves every input pattern is simulated. Larger cones go to the
    SMT solver z3, and an undecided comparison counts as a difference."""
    leaves = sorted(cone_leaves(release, old_net) | cone_leaves(eco, new_net), key=repr)
    if len(leaves) <= exhaustive:
        patterns = 1 << len(leaves)
        mask = (1 << patterns) - 1
        table = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            unit = ((1 << block) - 1) << block
            value = 0
            for start in range(0, patterns, 2 * block):
                value |= unit << start
            table[leaf] = value & mask

        def leaf_values(leaf):
            if leaf[0] == "constant":
                return mask if leaf[1] else 0
            return table[leaf]

        return release.simulate(old_net, leaf_values, functions, mask) == eco.simulate(new_net, leaf_values, functions, mask)

    names = {leaf: f"leaf{index}" for index, leaf in enumerate(leaves)}
    lines = [f"(declare-const {name} Bool)" for name in names.values()]
    old_term = smt_cone(release, old_net, "old", liberty_text, names.get, lines)
    new_term = smt_cone(eco, new_net, "new", liberty_text, names.get, lines)
    lines += [f"(assert (not (= {old_term} {new_term})))", "(check-sat)"]
    result = subprocess.run(["z3", "-in", f"-T:{seconds}"], input="\n".join(lines), capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[-1:] or [""]
    if answer[0] == "unsat":
        return True
    if answer[0] != "sat":
        print(f"cone_diff: z3 left a cone undecided ({answer[0] or result.stderr.strip()}), taken as changed")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--liberty", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--out", required=True, help="JSON of the registers and cells to import")
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    functions = liberty_functions(args.liberty)
    liberty_text = liberty_texts(args.liberty)
    release = Netlist(args.release)
    eco = Netlist(args.eco)

    # REGISTERS
    # Registers whose output nets have no name of their own are matched by
    # the structure of their inputs, one round for each level of them.
    for _ in range(4):
        pending = {}
        for netlist in (release, eco):
            netlist.signatures = {}
            pending[netlist] = {}
            for name in netlist.registers():
                if name not in netlist.identity:
                    pending[netlist].setdefault(netlist.register_signature(name), []).append(name)
        matched = 0
        for signature, names in pending[eco].items():
            old_names = pending[release].get(signature, [])
            if len(names) == 1 and len(old_names) == 1:
                identity = "anonymous " + register_base(old_names[0])
                release.identity[old_names[0]] = identity
                eco.identity[names[0]] = identity
                matched += 1
        if matched == 0:
            break
    release.signatures = {}
    eco.signatures = {}
    old_by_identity = {identity: name for name, identity in release.identity.items()}
    new_by_identity = {identity: name for name, identity in eco.identity.items()}
    for netlist, label in ((release, "release"), (eco, "ECO")):
        unknown = [name for name in netlist.registers() if name not in netlist.identity]
        if unknown:
            sys.exit(f"cone_diff: {label} registers with no name and no match: {unknown}")

    registers = {}
    restructured = 0
    for identity, name in sorted(new_by_identity.items()):
        if identity not in old_by_identity:
            registers[identity] = {"status": "new", "cell": name, "instance": name}
            continue
        old_name = old_by_identity[identity]
        old = release.cells[old_name]
        cell = eco.cells[name]
        for pin in sorted(cell["pins"]):
            if pin == "Q":
                continue
            if eco.signature(cell["pins"][pin]) == release.signature(old["pins"].get(pin, "")):
                continue
            if same_function(release, old["pins"][pin], eco, cell["pins"][pin], functions, liberty_text):
                restructured += 1
                continue
            if True:
                if pin != "D":
                    sys.exit(f"cone_diff: pin {pin} of register {identity} changes, only D may change")
                registers[identity] = {"status": "changed", "cell": name, "instance": old_name}
    removed = sorted(set(old_by_identity) - set(new_by_identity))
    if removed:
        sys.exit(f"cone_diff: registers removed by the ECO: {removed}")

    # OTHER SINKS
    # Macro inputs, clock-gate enables and output ports must keep their cones.
    for name, cell in eco.cells.items():
        if cell["master"].startswith(REGISTER_MASTERS) or cell["master"].startswith(BUFFER_MASTERS):
            continue
        if not (cell["master"].startswith("RM_") or cell["master"] == "sg13g2_slgcp_1"):
            continue
        old = release.cells.get(name)
        if old is None:
            sys.exit(f"cone_diff: new macro or clock gate {name}")
        for pin, net in cell["pins"].items():
            if eco.is_output(cell, pin):
                continue
            if eco.signature(net) == release.signature(old["pins"][pin]):
                continue
            if not same_function(release, old["pins"][pin], eco, net, functions, liberty_text):
                sys.exit(f"cone_diff: input {pin} of {name} changes")
            restructured += 1
    for port in sorted(eco.ports):
        for net in [net for net in eco.driver if re.sub(r"\[\d+\]$", "", net) == port]:
            if release.signature(net) == eco.signature(net):
                continue
            if not same_function(release, net, eco, net, functions, liberty_text):
                sys.exit(f"cone_diff: output port {net} changes")
            restructured += 1

    # CONES
    gates = set()
    for base, entry in registers.items():
        cell = eco.cells[entry["cell"]]
        eco.cone(cell["pins"]["D"], gates)
        entry["master"] = cell["master"]
        entry["pins"] = cell["pins"]

    def reference(net):
        leaf = eco.leaf(net)
        if leaf is None:
            return {"net": net}
        if leaf[0] == "register":
            identity = leaf[1]
            if identity in old_by_identity:
                return {"instance": old_by_identity[identity], "pin": leaf[2]}
            return {"instance": new_by_identity[identity], "pin": leaf[2], "new": True}
        if leaf[0] in ("macro", "clock_gate"):
            return {"instance": leaf[1], "pin": leaf[2]}
        if leaf[0] == "constant":
            return {"constant": leaf[1]}
        return {"port": leaf[1]}

    # Buffers are left out, and each of their loads is joined to the
    # buffer's input: the repair of the ECO stage buffers for the layout.
    def unbuffered(net):
        while eco.leaf(net) is None and eco.cells[eco.driver[net][0]]["master"].startswith(BUFFER_MASTERS):
            net = eco.cells[eco.driver[net][0]]["pins"]["A"]
        return net

    cells = {}
    for name in sorted(gates):
        cell = eco.cells[name]
        if cell["master"].startswith(BUFFER_MASTERS):
            continue
        pins = {}
        for pin, net in cell["pins"].items():
            pins[pin] = reference(net) if eco.is_output(cell, pin) else reference(unbuffered(net))
        cells[name] = {"master": cell["master"], "pins": pins}
    # The clock and reset of a new register are trees in the layout. The
    # stage joins them to the tree of a release register that the new
    # netlist gives the same source, preferring one of the same unit.
    sources = {}
    for identity, name in new_by_identity.items():
        if identity in old_by_identity:
            for pin in ("CLK", "RESET_B"):
                sources.setdefault((pin, unbuffered(eco.cells[name]["pins"][pin])), []).append(old_by_identity[identity])
    for entry in registers.values():
        pins = {}
        for pin, net in entry["pins"].items():
            if pin in ("CLK", "RESET_B") and entry["status"] == "new":
                candidates = sorted(sources.get((pin, unbuffered(net)), []))
                if not candidates:
                    sys.exit(f"cone_diff: no release register shares the {pin} source of {entry['instance']}")
                unit = entry["instance"].split(".")[0]
                same_unit = [name for name in candidates if name.split(".")[0] == unit]
                pins[pin] = {"like": (same_unit or candidates)[0], "pin": pin}
            else:
                pins[pin] = reference(net if pin == "Q" else unbuffered(net))
        entry["pins"] = pins

    print(f"cone_diff: {restructured} cones restructured by synthesis and proved to keep their function")
    buffers = sum(1 for name in gates if eco.cells[name]["master"].startswith(BUFFER_MASTERS))
    new = sum(1 for entry in registers.values() if entry["status"] == "new")
    print(f"cone_diff: {new} new and {len(registers) - new} changed registers, "
          f"{len(cells)} gates in their cones and {buffers} buffers left out")
    for identity, entry in sorted(registers.items()):
        print(f"cone_diff: {entry['status']:8s} {entry['instance']}")
    with open(args.out, "w") as handle:
        json.dump({"registers": registers, "cells": cells}, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
