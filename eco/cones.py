#!/usr/bin/env python3
"""Fan-in cones of a patched netlist that the release's final netlist lacks.

Usage: cones.py FINAL_NETLIST PATCHED_NETLIST LIBERTY_DIR OUTPUT_TCL REPORT

Every input pin of a flip-flop, clock gate or macro is a sink, and its cone is followed back
through combinational cells to flip-flops, clock gates, macros, input ports and tie cells. Each
net gets a signature: its value on 4,096 random patterns of those leaves, with the cells'
functions taken from the Liberty files. Registers are matched by name without the suffix that
synthesis appends (such as $_SDFF_PN0_), and registers that synthesis left unnamed by the
signature of their own D input. A sink of the patched netlist whose signature differs from the
final netlist's, or that is new, is changed.

Resynthesis rebuilds unchanged logic in other shapes, so a changed cone is copied only down to
the nets whose signature a net of the final netlist already has; those nets are reused. Nets
that are nearly constant on the patterns are never reused, since their signature says little.
A signature match is no proof: the sign-off's equivalence check of the ECO netlist against the
patched netlist is. The Tcl file lists the new registers, the gates to copy, the nets they read
and the sinks to reconnect, for the ECO stage.
"""
import glob
import gzip
import hashlib
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
UNNAMED = re.compile(r"^_\d+_$")


def base_name(name):
    return SUFFIX.sub("", name)


def net_name(text):
    """A Verilog name as the database holds it: an escaped name keeps its brackets escaped."""
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", text[1:].strip())
    return text


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "big")
    return random.Random(seed).getrandbits(WIDTH)


def read_functions(liberty_dir):
    """cell -> {output pin: (inputs, compiled expression)} from the slow Liberty files."""
    functions = {}
    paths = sorted(glob.glob(liberty_dir + "/asap7sc7p5t_*_SS_*.lib*"))
    if not paths:
        sys.exit("cones: no Liberty files in %s" % liberty_dir)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            cell = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]*)\"", body, re.S):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = {"1": "MASK", "0": "0"}.get(expression.strip(), expression)
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
                outputs[pin] = (names, compile(expression, cell + "." + pin, "eval"))
            if outputs:
                functions[cell] = outputs
    return functions


class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.functions = functions
        text = open(path).read()
        self.inputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            if direction != "input":
                continue
            for name in names.split(","):
                name = net_name(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.inputs.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.inputs.add(name)
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit("cones: %s has assign statements, which this reader does not follow" % path)
        self.cells = {}
        self.driver = {}
        cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
        for cell_type, name, body in cell_pattern.findall(text):
            if cell_type in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            name = net_name(name)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*)\)", body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                elif value:
                    pins[pin] = net_name(value)
            self.cells[name] = (cell_type, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        sys.exit("cones: net %s has two drivers in %s" % (net, path))
                    self.driver[net] = (name, pin)
        # a macro's outputs are the pins whose nets nothing else drives
        for name, (cell_type, pins) in self.cells.items():
            if cell_type.startswith(("fakeram", "fakeregfile")):
                for pin, net in pins.items():
                    if net not in self.driver and net not in self.inputs:
                        self.driver[net] = (name, pin)
        for name, (cell_type, pins) in self.cells.items():
            if not SEQUENTIAL.match(cell_type) and cell_type not in functions:
                sys.exit("cones: no Liberty function for %s (%s)" % (cell_type, name))

        # unnamed registers are known by the signature of their D input, taken with every
        # unnamed register's output at 0
        self.alias = {}
        unnamed = []
        for name, (cell_type, pins) in self.cells.items():
            if SEQUENTIAL.match(cell_type):
                if UNNAMED.match(name):
                    unnamed.append(name)
                    self.alias[name] = None
                else:
                    self.alias[name] = base_name(name)
        self.signatures = {}
        seen = {}
        for name in sorted(unnamed):
            cell_type, pins = self.cells[name]
            key = "unnamed:%x" % (self.signature(pins["D"]) & 0xFFFFFFFFFFFF) if "D" in pins else "unnamed:" + name
            seen[key] = seen.get(key, 0) + 1
            self.alias[name] = "%s:%d" % (key, seen[key])
        self.signatures = {}
        self.registers = {}
        for name, base in self.alias.items():
            if base in self.registers:
                sys.exit("cones: two registers known as %s in %s" % (base, path))
            self.registers[base] = name

    def is_leaf_cell(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None

    def leaf(self, net):
        """The leaf key of a net that no combinational cell drives, else None."""
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_leaf_cell(name):
                return ("cell", self.alias[name], pin)
            return None
        if net in self.inputs:
            return ("port", net)
        if re.match(r"^\d+'[bh]0$", net):
            return ("zero",)
        if re.match(r"^\d+'[bh]1$", net):
            return ("one",)
        return ("open", net)

    def leaf_value(self, key):
        if key[0] == "zero" or (key[0] == "cell" and key[1] is None):
            return 0
        if key[0] == "one":
            return MASK
        if key[0] == "open":
            sys.exit("cones: net %s in %s has no driver" % (key[1], self.path))
        return pattern(key)

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.signatures[current] = self.leaf_value(key)
                stack.pop()
                continue
            name, output = self.driver[current]
            cell_type, pins = self.cells[name]
            names, code = self.functions[cell_type][output]
            missing = [pins[pin] for pin in names if pins[pin] not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.signatures[pins[pin]] for pin in names}
            self.signatures[current] = eval(code, {"MASK": MASK}, values) & MASK
            stack.pop()
        return self.signatures[net]

    def sinks(self):
        """(register alias, pin) -> net, for every input pin of a register, clock gate or macro."""
        result = {}
        for name, (cell_type, pins) in self.cells.items():
            if self.is_leaf_cell(name):
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and pin.lower() != "clk":
                        result[(self.alias[name], pin)] = net
        return result


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    functions = read_functions(sys.argv[3])
    final, patched = Netlist(sys.argv[1], functions), Netlist(sys.argv[2], functions)
    final_sinks, patched_sinks = final.sinks(), patched.sinks()

    # the layout's copies of a clock gate (NAME_1, NAME_2 and so on) share its enable
    copies = {}
    for base, name in final.registers.items():
        match = re.match(r"^(.*)_\d+$", base)
        if match and match.group(1) in final.registers and final.cells[name][0].startswith("ICG"):
            copies.setdefault(match.group(1), []).append(name)
    copied = {name for names in copies.values() for name in names}
    removed = sorted(base for base, name in final.registers.items() if base not in patched.registers and name not in copied)
    added = sorted(base for base in patched.registers if base not in final.registers)
    changed = []
    for key, net in sorted(patched_sinks.items()):
        if key[0] in added or key not in final_sinks or final.signature(final_sinks[key]) != patched.signature(net):
            changed.append((key, net))

    # nets of the final netlist by signature, nearly constant ones left out; the nets that fed
    # the changed sinks, and the buffers in front of them, come first
    known = {}
    preferred = []
    for key, net in changed:
        if key in final_sinks:
            net = final_sinks[key]
            while net in final.driver:
                preferred.append(net)
                name, pin = final.driver[net]
                cell_type, pins = final.cells[name]
                if not cell_type.startswith("BUF") and not cell_type.startswith("HB"):
                    break
                net = pins["A"]
    for net in preferred + list(final.driver):
        value = final.signature(net)
        ones = bin(value).count("1")
        if WIDTH // 50 < ones < WIDTH - WIDTH // 50:
            known.setdefault(value, net)

    # copy each changed cone down to leaves and to nets that the final netlist has
    gates = set()
    reads = {}
    stack = [net for key, net in changed]
    first = set(stack)
    while stack:
        net = stack.pop()
        if net in reads:
            continue
        key = patched.leaf(net)
        if key is not None:
            if key[0] == "cell" and key[1] in added:
                reads[net] = ("new", patched.registers[key[1]], key[2])
            elif key[0] == "cell":
                final_name = final.registers.get(key[1])
                if final_name is None:
                    sys.exit("cones: register %s has no partner in the final netlist" % key[1])
                final_net = final.cells[final_name][1].get(key[2])
                if final_net is None:
                    sys.exit("cones: %s/%s drives nothing in the final netlist" % (final_name, key[2]))
                reads[net] = ("net", final_net)
            elif key[0] == "port":
                reads[net] = ("net", key[1])
            else:
                reads[net] = (key[0],)
            continue
        value = patched.signature(net)
        if net not in first and value in known:
            reads[net] = ("net", known[value])
            continue
        name = patched.driver[net][0]
        reads[net] = ("gate", name)
        if name not in gates:
            gates.add(name)
            cell_type, pins = patched.cells[name]
            stack.extend(value for pin, value in pins.items() if pin not in OUTPUT_PINS)

    def database_name(base):
        return final.registers[base] if base in final.registers else patched.registers[base]

    with open(sys.argv[4], "w") as handle:
        handle.write("# generated by eco/cones.py from %s and %s\n" % (sys.argv[1], sys.argv[2]))
        handle.write("set eco_removed_registers {%s}\n" % " ".join(tcl_word(final.registers[base]) for base in removed))
        handle.write("set eco_new_registers {\n")
        for base in added:
            name = patched.registers[base]
            cell_type, pins = patched.cells[name]
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), cell_type,
                                               " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))))
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for name in sorted(gates):
            cell_type, pins = patched.cells[name]
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), cell_type,
                                               " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))))
        handle.write("}\n")
        handle.write("set eco_reads {\n")
        for net, read in sorted(reads.items()):
            if read[0] in ("net", "new"):
                handle.write("  {%s %s}\n" % (tcl_word(net), " ".join(tcl_word(word) for word in read)))
            elif read[0] in ("zero", "one"):
                handle.write("  {%s %s}\n" % (tcl_word(net), read[0]))
        handle.write("}\n")
        handle.write("set eco_sinks {\n")
        for (base, pin), net in changed:
            for name in [database_name(base)] + sorted(copies.get(base, [])):
                handle.write("  {%s %s %s}\n" % (tcl_word(name), pin, tcl_word(net)))
        handle.write("}\n")

    reused = sum(1 for read in reads.values() if read[0] == "net")
    lines = [
        "cones: %d registers in the final netlist, %d in the patched one" % (len(final.registers), len(patched.registers)),
        "cones: %d registers added, %d removed, %d sinks changed, %d gates copied, %d nets of the final netlist read"
        % (len(added), len(removed), len(changed), len(gates), reused),
    ]
    lines += ["added register %s" % patched.registers[base] for base in added]
    lines += ["removed register %s" % final.registers[base] for base in removed]
    lines += ["changed sink %s/%s%s" % (database_name(key[0]), key[1],
                                        " and %d copies" % len(copies[key[0]]) if key[0] in copies else "")
              for key, net in changed]
    lines += ["copied gate %s %s" % (patched.cells[name][0], name) for name in sorted(gates)]
    print("\n".join(lines[:2]))
    open(sys.argv[5], "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
