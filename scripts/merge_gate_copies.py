"""Join the layout's clock gate copies back onto their gates in a netlist.

The tree stage copies each clock gate once for every group of its
registers (flow/gate_split.tcl); a copy is named after its gate with
"_copyN" appended. For each copy this script checks that its clock, enable
and test enable come from the same logic as its gate's: the same net,
reached through buffers and pairs of inverters, or copies of one gate of
the same kind with the same inputs, up to LOGIC_DEPTH levels of logic. An
inverting cell counts as its plain kind under an inverter (nand2 as and2,
a21oi as a21o), because the repair of the routed layout remaps one into the
other. Where the repair rebuilt the logic otherwise (an a21o as two nand2
and an inverter), the two cones are compared by their truth tables over
the registers, ports and memory pins that they start from, with the cell
functions of the kit's Liberty file under $PDK_ROOT, up to CONE_DEPTH
levels and CONE_INPUTS inputs; a larger cone fails. It
fails on any copy that does not, or whose gate is missing or of another
kind. It then writes the netlist with each copy removed and its gated
clock net joined to its gate's, so that an equivalence check that pairs
one gate with one gate can compare it with the RTL.

Usage: merge_gate_copies.py NETLIST OUTPUT
"""
import os
import re
import sys

LOGIC_DEPTH = 6
CONE_DEPTH = 16
CONE_INPUTS = 16
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
POWER = {"VPWR", "VGND", "VPB", "VNB"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFERS = re.compile(r"(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)$")
INVERTERS = re.compile(r"(inv|bufinv|clkinv|clkinvlp)$")
INVERTING = re.compile(r"^(nand|nor|xnor)(\w*)$|^([ao]\d\w*)(oi|ai)$")

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def kind(cell):
    """Cell function without the library prefix and drive strength."""
    return re.sub(r"_\d+$", "", re.sub(r"^sky130_fd_sc_hd__", "", cell))


def plain(cell_kind):
    """The non-inverting kind of an inverting cell, or None."""
    match = INVERTING.match(cell_kind)
    if not match:
        return None
    if match.group(1):
        return {"nand": "and", "nor": "or", "xnor": "xor"}[match.group(1)] + match.group(2)
    return match.group(3) + match.group(4)[0]


def cell_functions():
    """Output pin functions of the kit's cells, as Python expressions."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("merge_gate_copies: PDK_ROOT is not set, so the cell functions cannot be read")
    functions = {}
    cell = pin = None
    for line in open(os.path.join(root, LIBERTY)):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if re.fullmatch(r"[\w\s&|!^()]+", text):
                functions[(cell, pin)] = text.replace("!", "~")
    if not functions:
        sys.exit("merge_gate_copies: no cell functions in %s" % os.path.join(root, LIBERTY))
    return functions


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if pin not in POWER}
        instances[name] = (cell, pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, cell, pin)
    if not instances:
        sys.exit("merge_gate_copies: no cell instances in %s" % sys.argv[1])

    memo = {}

    def source(net, depth):
        """The logic that drives a net, with buffers and inverter pairs taken out."""
        key = (net, depth)
        if key in memo:
            return memo[key]
        result = ("net", net)
        if net in drivers and depth > 0:
            name, cell, _pin = drivers[net]
            cell_kind = kind(cell)
            pins = instances[name][1]
            inputs = {pin: value for pin, value in pins.items() if pin not in OUTPUTS}
            if BUFFERS.match(cell_kind) and set(inputs) == {"A"}:
                result = source(inputs["A"], depth)
            elif INVERTERS.match(cell_kind) and set(inputs) == {"A"}:
                inner = source(inputs["A"], depth)
                result = inner[1] if inner[0] == "not" else ("not", inner)
            elif "CLK" in pins or "GATE" in pins or cell.startswith("sky130_sram"):
                result = ("net", net)
            else:
                base = plain(cell_kind)
                output = "X" if base or drivers[net][2] == "Y" else drivers[net][2]
                logic = (base or cell_kind, output,
                         tuple(sorted((pin, source(value, depth - 1)) for pin, value in inputs.items())))
                result = ("not", logic) if base else logic
        memo[key] = result
        return result

    functions = None

    def cone_nets(net, depth, found):
        found.add(net)
        if net in drivers and depth > 0:
            name, cell, pin = drivers[net]
            pins = instances[name][1]
            if (cell, pin) in functions and not ("CLK" in pins or "GATE" in pins):
                for input_pin, value in pins.items():
                    if input_pin not in OUTPUTS:
                        cone_nets(value, depth - 1, found)
        return found

    def cone(net, depth, leaves, shared=frozenset()):
        """A net as an expression over the nets where its logic starts, or
        where it meets the other cone."""
        if net in drivers and depth > 0 and net not in shared:
            name, cell, pin = drivers[net]
            pins = instances[name][1]
            if (cell, pin) in functions and not ("CLK" in pins or "GATE" in pins):
                text = functions[(cell, pin)]
                for input_pin, value in pins.items():
                    if input_pin not in OUTPUTS:
                        text = re.sub(r"\b%s\b" % input_pin, "(%s)" % cone(value, depth - 1, leaves, shared), text)
                return text
        if depth == 0 and net not in shared:
            raise ValueError("deeper than %d levels" % CONE_DEPTH)
        if net not in leaves:
            leaves[net] = "v%d" % len(leaves)
        return leaves[net]

    def same_function(first, second):
        nonlocal functions
        if functions is None:
            functions = cell_functions()
        shared = (cone_nets(first, CONE_DEPTH, set()) & cone_nets(second, CONE_DEPTH, set())) - {first, second}
        leaves = {}
        try:
            expressions = [cone(net, CONE_DEPTH, leaves, shared) for net in (first, second)]
        except ValueError:
            return False
        if len(leaves) > CONE_INPUTS:
            return False
        count = len(leaves)
        mask = (1 << (1 << count)) - 1
        values = {}
        for index, name in enumerate(leaves.values()):
            pattern = 0
            for row in range(1 << count):
                if row >> index & 1:
                    pattern |= 1 << row
            values[name] = pattern
        tables = [eval(expression, {"__builtins__": {}}, values) & mask for expression in expressions]
        return tables[0] == tables[1]

    copies = sorted(name for name, (cell, _pins, _span) in instances.items()
                    if kind(cell) == "sdlclkp" and re.search(r"_copy\d+$", name))
    faults = []
    renames = {}
    for copy in copies:
        gate = re.sub(r"_copy\d+$", "", copy)
        if gate not in instances or kind(instances[gate][0]) != "sdlclkp":
            faults.append("%s: no clock gate %s" % (copy, gate))
            continue
        copy_pins = instances[copy][1]
        gate_pins = instances[gate][1]
        for pin in ("CLK", "GATE", "SCE"):
            if pin not in copy_pins or pin not in gate_pins:
                faults.append("%s: pin %s unconnected" % (copy, pin))
            elif (source(copy_pins[pin], LOGIC_DEPTH) != source(gate_pins[pin], LOGIC_DEPTH)
                  and not same_function(copy_pins[pin], gate_pins[pin])):
                faults.append("%s: %s (%s) does not come from the logic of %s's (%s)"
                              % (copy, pin, copy_pins[pin], gate, gate_pins[pin]))
        if "GCLK" not in copy_pins or "GCLK" not in gate_pins:
            faults.append("%s: gated clock unconnected" % copy)
        else:
            renames[copy_pins["GCLK"]] = gate_pins["GCLK"]
    if faults:
        for fault in faults[:20]:
            print("merge_gate_copies: " + fault, file=sys.stderr)
        sys.exit("merge_gate_copies: %d of %d copies differ from their gates" % (len(faults), len(copies)))

    # Remove the copies, then join each copy's gated clock to its gate's.
    spans = sorted(instances[copy][2] for copy in copies)
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    def rename(match):
        net = match.group(2).strip()
        if net in renames:
            return ".%s(%s)" % (match.group(1), renames[net] + (" " if renames[net].startswith("\\") else ""))
        return match.group(0)
    text = PIN.sub(rename, text)
    declared = re.compile(r"^\s*wire\s+(\\\S+\s|\w+)\s*;\n", re.M)
    text = declared.sub(lambda match: "" if match.group(1).strip() in renames else match.group(0), text)
    open(sys.argv[2], "w").write(text)
    print("merge_gate_copies: %d copies of %d gates joined to their gates"
          % (len(copies), len({re.sub(r'_copy\d+$', '', copy) for copy in copies})))


if __name__ == "__main__":
    main()
