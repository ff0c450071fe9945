#!/usr/bin/env python3
"""Tap nets of the 2.2 change in a routed netlist, each shown equal to an RTL term over every register value."""
import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
WIDEST = 22


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def word_is(values, names, value):
    """Cases in which the registers named, low bit first, hold value."""
    result = values["_ones"]
    for bit, name in enumerate(names):
        result &= values[name] if (value >> bit) & 1 else ~values[name]
    return result & values["_ones"]


def any_of(values, names):
    result = 0
    for name in names:
        result |= values[name]
    return result


# Slice terms
SLICE_ADDRESS = bits("cfg_addr_pin", 8)
SLICE_STATE = ["u_config.state[0]", "u_config.state[1]", "u_clear.clear_done"]
ERROR_CLASSES = ["u_record.tag_mismatch", "u_record.out_of_window", "u_record.duplicate", "u_record.overrun"]
SLICE_READ_WORDS = {
    0x01: "u_config.argument[3]", 0x02: "u_config.command_word[3]",
    0x04: "u_config.result_word0[3]", 0x05: "u_config.result_word1[3]",
    0x06: "u_config.result_word2[3]", 0x07: "u_config.result_word3[3]",
    0x08: "u_counters.accepted[3]", 0x09: "u_counters.released[3]",
    0x0A: "u_counters.malformed[3]", 0x0B: "u_counters.tag_mismatch[3]",
    0x0C: "u_counters.out_of_window[3]", 0x0D: "u_counters.duplicate[3]",
    0x0E: "u_counters.overrun[3]",
}


# Record room
OUT_COUNT = bits("u_out_queue.count", 4)
STAGE_VALID = ["u_decode.p0_valid", "u_decode.p1_valid", "u_record.push_valid"]
COMMAND_STATE = ["u_config.state[0]", "u_config.state[1]"]


def reserved_below(values, names, limit):
    """Cases in which the output queue's count plus the valid stages, a four-bit sum, is below limit."""
    result = 0
    for case in range(1 << len(names)):
        value = {name: (values[name] >> case) & 1 for name in names}
        count = sum(value[name] << bit for bit, name in enumerate(OUT_COUNT))
        if (count + sum(value[name] for name in STAGE_VALID)) % 16 < limit:
            result |= 1 << case
    return result


def command_request(values):
    return values["u_config.state[1]"] & ~values["u_config.state[0]"] & values["_ones"]


def serve(values):
    return values["u_config.state[0]"] & ~values["u_config.state[1]"] & values["u_clear.clear_done"]


def slice_read_data3(values):
    result = 0
    for address, name in SLICE_READ_WORDS.items():
        result |= word_is(values, SLICE_ADDRESS, address) & values[name]
    return result


# Top terms
TOP_ADDRESS = bits("u_reg_core.cfg_addr", 8)
TOP_HIGH = bits("u_reg_core.address_high", 4)
TOP_CLEARED = bits("u_dispatch.cleared", 8)
TOP_COUNTS = ["u_reg_core.desc0_count", "u_reg_core.desc1_count", "u_reg_core.cmpl0_count", "u_reg_core.cmpl1_count"]


def local_word(values, bit, identifier):
    """Bit 0 or 1 of the case over cfg_addr of local_rdata, with the ID of the release given.

    WINDOW, at address 0x02, is 64 and adds nothing to these bits.
    """
    result = word_is(values, TOP_ADDRESS, 0x00) if (identifier >> bit) & 1 else 0
    if bit == 0:
        cleared = values["_ones"]
        for name in TOP_CLEARED:
            cleared &= values[name]
        result |= word_is(values, TOP_ADDRESS, 0x01) & cleared
    for address, name in zip(range(4, 8), TOP_COUNTS):
        result |= word_is(values, TOP_ADDRESS, address) & values[f"{name}[{bit}]"]
    return result


def local_load(values):
    return values["u_reg_core.state_run"] & ~values["u_reg_core.address_high[3]"]


# Each tap: key, registers of the term, the term, its RTL text. A tap with one register and the identity term
# is the register itself. Some terms are carried by no net, and are searched so that the list shows it.
TAPS = {
    "slice": [
        ("malformed", ["u_record.malformed"], lambda v: v["u_record.malformed"], "u_record.malformed"),
        ("tag_mismatch", ["u_record.tag_mismatch"], lambda v: v["u_record.tag_mismatch"], "u_record.tag_mismatch"),
        ("out_of_window", ["u_record.out_of_window"], lambda v: v["u_record.out_of_window"],
         "u_record.out_of_window"),
        ("duplicate", ["u_record.duplicate"], lambda v: v["u_record.duplicate"], "u_record.duplicate"),
        ("overrun", ["u_record.overrun"], lambda v: v["u_record.overrun"], "u_record.overrun"),
        ("drop_event", ["u_record.malformed"] + ERROR_CLASSES,
         lambda v: any_of(v, ["u_record.malformed"] + ERROR_CLASSES), "drop_event"),
        ("error_classes", ERROR_CLASSES, lambda v: any_of(v, ERROR_CLASSES),
         "tag_mismatch || out_of_window || duplicate || overrun of u_record"),
        ("error_event", ["u_record.malformed"] + ERROR_CLASSES,
         lambda v: ~v["u_record.malformed"] & any_of(v, ERROR_CLASSES), "error_event"),
        ("reset", ["reset_n_pin"], lambda v: ~v["reset_n_pin"], "reset"),
        ("write_data3", ["cfg_wdata_pin[3]"], lambda v: v["cfg_wdata_pin[3]"], "write_data[3] of u_config"),
        ("status_address", SLICE_ADDRESS, lambda v: word_is(v, SLICE_ADDRESS, 0x00),
         "address == SLICE_STATUS in u_config"),
        ("serve_write", SLICE_STATE + ["cfg_we_pin"], lambda v: serve(v) & v["cfg_we_pin"],
         "serve && write in u_config"),
        ("status_write", SLICE_STATE + ["cfg_we_pin"] + SLICE_ADDRESS,
         lambda v: serve(v) & v["cfg_we_pin"] & word_is(v, SLICE_ADDRESS, 0x00),
         "serve && write && address == SLICE_STATUS in u_config"),
        ("read_data3", SLICE_ADDRESS + sorted(SLICE_READ_WORDS.values()), slice_read_data3,
         "read_data[3] of u_config in release 2.0"),
        ("clear_done", ["u_clear.clear_done"], lambda v: v["u_clear.clear_done"], "u_clear.clear_done"),
        ("count0", [OUT_COUNT[0]], lambda v: v[OUT_COUNT[0]], OUT_COUNT[0]),
        ("count1", [OUT_COUNT[1]], lambda v: v[OUT_COUNT[1]], OUT_COUNT[1]),
        ("count2", [OUT_COUNT[2]], lambda v: v[OUT_COUNT[2]], OUT_COUNT[2]),
        ("count3", [OUT_COUNT[3]], lambda v: v[OUT_COUNT[3]], OUT_COUNT[3]),
        ("valid0", [STAGE_VALID[0]], lambda v: v[STAGE_VALID[0]], STAGE_VALID[0]),
        ("valid1", [STAGE_VALID[1]], lambda v: v[STAGE_VALID[1]], STAGE_VALID[1]),
        ("valid2", [STAGE_VALID[2]], lambda v: v[STAGE_VALID[2]], STAGE_VALID[2] + " (p2_valid)"),
        ("command_word0", ["u_config.command_word[0]"], lambda v: v["u_config.command_word[0]"],
         "u_config.command_word[0]"),
        ("command_word1", ["u_config.command_word[1]"], lambda v: v["u_config.command_word[1]"],
         "u_config.command_word[1]"),
        ("issue_enable", ["issue_enable"], lambda v: v["issue_enable"], "issue_enable"),
    ],
    "top": [
        ("id_address", TOP_ADDRESS, lambda v: word_is(v, TOP_ADDRESS, 0x00), "cfg_addr == 8'h00 in u_reg_core"),
        ("local_top", ["u_reg_core.state_run"] + TOP_HIGH,
         lambda v: local_load(v) & word_is(v, TOP_HIGH[:3], 0),
         "state_run & ~slice_space & address_high[2:0] == 3'd0 in u_reg_core"),
        ("local_word0", TOP_ADDRESS + TOP_CLEARED + [f"{name}[0]" for name in TOP_COUNTS],
         lambda v: local_word(v, 0, 0x01), "bit 0 of the case over cfg_addr of local_rdata in release 2.0"),
        ("local_branch1", ["u_reg_core.state_run"] + TOP_HIGH + TOP_ADDRESS + [f"{name}[1]" for name in TOP_COUNTS],
         lambda v: local_load(v) & word_is(v, TOP_HIGH[:3], 0) & local_word(v, 1, 0x01),
         "state_run & ~slice_space & local_rdata[1] in u_reg_core in release 2.0"),
    ],
}


# Register inputs that the change takes over: key, the tap whose nets the pins read (or None for the register's
# own data pin), and the register
MOVES = {
    "slice": [("read_data3", "read_data3", "cfg_rdata[3]")],
    "top": [("local_word0", "local_word0", "u_reg_core.rdata[0]"), ("local_branch1", "local_branch1", "u_reg_core.rdata[1]")],
}


# Nets of the change in a changed netlist against the 2.2 terms: key, net, sources (registers, or a net:KEY cut at
# the old net of the pins moved under KEY), the 2.2 term, its RTL text. The change's nets carry a prefix, and the
# slice's flag is a register of its own name: trial_error_seen_n in the trial, a spare flop in the ECO.
def checks(level, prefix, flag):
    def error_seen_next(v):
        error_event = ~v["u_record.malformed"] & any_of(v, ERROR_CLASSES)
        clear = serve(v) & v["cfg_we_pin"] & word_is(v, SLICE_ADDRESS, 0x00) & v["cfg_wdata_pin[3]"]
        return v["reset_n_pin"] & (error_event | (v[flag] & ~clear))

    if level == "slice":
        return [
            ("error_next", f"{prefix}error_next",
             ["u_record.malformed"] + ERROR_CLASSES + SLICE_STATE + ["cfg_we_pin", "cfg_wdata_pin[3]", "reset_n_pin",
                                                                      flag] + SLICE_ADDRESS,
             error_seen_next, "the next error_seen of u_config in release 2.2"),
            ("read_data3_n", f"{prefix}read_data3_n",
             SLICE_ADDRESS + sorted(SLICE_READ_WORDS.values()) + [flag],
             lambda v: ~(slice_read_data3(v) | (word_is(v, SLICE_ADDRESS, 0x00) & v[flag])),
             "!read_data[3] of u_config in release 2.2"),
            ("descriptor_next", f"{prefix}descriptor_next",
             OUT_COUNT + STAGE_VALID + ["u_clear.clear_done", "reset_n_pin"],
             lambda v: v["reset_n_pin"] & v["u_clear.clear_done"]
             & reserved_below(v, OUT_COUNT + STAGE_VALID + ["u_clear.clear_done", "reset_n_pin"], 5),
             "the next descriptor_enable of oct_slice in release 2.2"),
            ("take_enable_n", f"{prefix}take_enable_n",
             ["issue_enable", "u_config.command_word[0]", "u_config.command_word[1]"],
             lambda v: ~v["issue_enable"] & v["u_config.command_word[0]"] & v["u_config.command_word[1]"] & v["_ones"],
             "!(issue_enable || !command_flush) of u_decode in release 2.2"),
        ]
    return [
        ("id_bit0", f"{prefix}id_bit0", TOP_ADDRESS + TOP_CLEARED + [f"{name}[0]" for name in TOP_COUNTS],
         lambda v: local_word(v, 0, 0x02), "bit 0 of the case over cfg_addr of local_rdata in release 2.2"),
        ("id_bit1", f"{prefix}id_bit1",
         ["u_reg_core.state_run"] + TOP_HIGH + TOP_ADDRESS + [f"{name}[1]" for name in TOP_COUNTS],
         lambda v: local_load(v) & word_is(v, TOP_HIGH[:3], 0) & local_word(v, 1, 0x02),
         "state_run & ~slice_space & local_rdata[1] in u_reg_core in release 2.2"),
    ]


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return directions, functions


def expression(function):
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", function):
        fail(f"function {function} has an operator this script does not read")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    return compile(text, function, "eval")


class Netlist:
    def __init__(self, path, module, directions, functions):
        text = open(path).read()
        start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
        if not start:
            fail(f"{path} has no module {module}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.directions = directions
        self.functions = {}
        for key, value in functions.items():
            if not SEQUENTIAL.match(key[0]):
                self.functions[key] = expression(value)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);",
                             re.M | re.S)
        for master, name, connections in pattern.findall(body):
            if master in ("wire", "input", "output", "inout", "module", "assign") or PHYSICAL.match(master):
                continue
            if master not in directions:
                fail(f"no Liberty cell for {master} ({name})")
            name = name[1:] if name.startswith("\\") else name
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections))
            pins = {pin: net.strip() for pin, net in pins.items()}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if directions[master].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.supports = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master].get(pin) == "input" and net]

    def register(self, name):
        """A register of an RTL name: its cell and output net, and whether that net is the complement."""
        found = [cell for cell in self.cells if cell.startswith(name + "$") and self.sequential(cell)]
        if len(found) != 1:
            fail(f"{len(found)} registers named {name}")
        master, pins = self.cells[found[0]]
        if "QN" in pins:
            return found[0], pins["QN"], True
        return found[0], pins["Q"], False

    def support(self, net):
        """Register outputs that a net's cone reads, or None past WIDEST of them or past a port or constant."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current not in self.driver:
                self.supports[current] = None
                stack.pop()
                continue
            cell, pin = self.driver[current]
            if self.sequential(cell):
                self.supports[current] = frozenset([current])
                stack.pop()
                continue
            pending = [source for _, source in self.inputs(cell) if source not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for _, source in self.inputs(cell):
                part = self.supports[source]
                if part is None:
                    result = None
                    break
                result |= part
            if result is not None and len(result) > WIDEST:
                result = None
            self.supports[current] = result
            stack.pop()
        return self.supports[net]

    def value(self, net, sources, memo, ones):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in sources:
                memo[current] = sources[current]
                stack.pop()
                continue
            cell, pin = self.driver[current]
            pending = [source for _, source in self.inputs(cell) if source not in memo and source not in sources]
            if pending:
                stack.extend(pending)
                continue
            names = {p: memo.get(source, sources.get(source)) for p, source in self.inputs(cell)}
            function = self.functions.get((self.cells[cell][0], pin))
            if function is None:
                fail(f"no function for {self.cells[cell][0]}/{pin}")
            memo[current] = eval(function, {"__builtins__": {}}, names) & ones
            stack.pop()
        return memo[net]


    def source(self, name):
        """Output net of a register of an RTL name, or of a cell of exactly that name, and whether it is inverted."""
        if name in self.cells and self.sequential(name):
            pins = self.cells[name][1]
            return (pins["QN"], True) if "QN" in pins else (pins["Q"], False)
        _, net, inverted = self.register(name)
        return net, inverted

    def data_cone(self, register):
        """Gates in the cone of a register's data input."""
        master, pins = self.cells[register]
        cone = set()
        stack = [pins["D"]]
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            cell, _ = self.driver[net]
            if self.sequential(cell) or cell in cone:
                continue
            cone.add(cell)
            stack.extend(source for _, source in self.inputs(cell))
        return cone


def issue_loads(netlist):
    """Functional loads of issue_enable, as take or pop pins.

    In 2.2 a descriptor issues on descriptor_enable and a command on issue_enable or when it is no SLOT_FLUSH,
    which is the 2.1 netlist with issue_enable read as command_request ? (issue_enable || !flush) :
    descriptor_enable. A load whose output does not depend on issue_enable while a command is requested is a
    pop pin and reads descriptor_enable. Every other load is a take pin and reads the command's enable, which
    is right where the load's effect is masked by command_request further on, as the equivalence check of the
    final netlist shows.
    """
    register, net, inverted = netlist.register("issue_enable")
    polarity = "complement" if inverted else "true"
    lines = []
    for cell, pin in sorted(netlist.loads.get(net, [])):
        if netlist.sequential(cell):
            if pin != "SI":
                fail(f"issue_enable drives {cell}/{pin}")
            continue
        outputs = [output for output, (driver, _) in netlist.driver.items() if driver == cell]
        if len(outputs) != 1:
            fail(f"{cell} has {len(outputs)} outputs")
        names = ["issue_enable"] + COMMAND_STATE
        values, ones = vectors(names)
        sources = {}
        for name in names:
            source, source_inverted = netlist.source(name)
            sources[source] = (~values[name] & ones) if source_inverted else values[name]
        low = netlist.value(outputs[0], {**sources, net: ones if inverted else 0}, {}, ones)
        high = netlist.value(outputs[0], {**sources, net: 0 if inverted else ones}, {}, ones)
        kind = "pop" if (low ^ high) & command_request(values) == 0 else "take"
        lines.append(f"pin {kind} {cell} {pin} {net} {polarity}")
    if not any(line.startswith("pin take") for line in lines) or not any(line.startswith("pin pop") for line in lines):
        fail("issue_enable has no take pin or no pop pin")
    return lines


def moved_pins(netlist, key, tap_lines, register_name):
    """Pins of the register's data cone that read the tap's nets, or the register's data pin."""
    register, _, _ = netlist.register(register_name)
    if tap_lines is None:
        net = netlist.cells[register][1]["D"]
        return [f"pin {key} {register} D {net} true"]
    cone = netlist.data_cone(register)
    taps = {line.split()[2]: line.split()[5] for line in tap_lines if line.startswith("tap ")}
    copies = {cell for net in taps if net in netlist.driver for cell, _ in [netlist.driver[net]]}
    lines = []
    # A buffer between two nets of the tap stays on the old net, so the change goes in once, after it.
    for net, polarity in sorted(taps.items()):
        for cell, pin in sorted(netlist.loads.get(net, [])):
            if cell in cone and cell not in copies:
                lines.append(f"pin {key} {cell} {pin} {net} {polarity}")
    if not lines:
        fail(f"no pin in the data cone of {register_name} reads {key}")
    return lines


def vectors(names):
    """A value vector for each name, which together run through every combination of their values."""
    count = len(names)
    ones = (1 << (1 << count)) - 1
    values = {"_ones": ones}
    for index, name in enumerate(names):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        vector = 0
        for start in range(0, 1 << count, period):
            vector |= block << (start + (1 << index))
        values[name] = vector
    return values, ones


def verify(netlist, key, net, names, term, text, cuts):
    """The net of the change equals the 2.2 term over every value of its registers and cut nets."""
    if net not in netlist.driver:
        fail(f"no net {net} in the netlist")
    values, ones = vectors(names)
    sources = {}
    for name in names:
        if name.startswith("net:"):
            cut = cuts.get(name[4:])
            if cut is None:
                fail(f"no moved pins of {name[4:]} in the tap list")
            sources[cut] = values[name]
        else:
            source, inverted = netlist.source(name)
            sources[source] = (~values[name] & ones) if inverted else values[name]
    result = netlist.value(net, sources, {}, ones)
    wanted = term(values) & ones
    if result != wanted:
        fail(f"{net} differs from {text} in {bin(result ^ wanted).count('1')} of {1 << len(names)} cases")
    return f"verified {key} {net} equals {text} over all {1 << len(names)} values of {len(names)} sources"


def prove(netlist, key, registers, term, text):
    """Every net whose cone reads exactly the term's registers and equals the term or its complement."""
    outputs = {}
    for name in registers:
        cell, net, inverted = netlist.register(name)
        outputs[net] = (name, inverted)
    count = len(registers)
    values, ones = vectors(registers)
    sources = {net: (~values[name] & ones) if inverted else values[name] for net, (name, inverted) in outputs.items()}
    wanted = term(values) & ones
    support = frozenset(outputs)
    memo = {}
    found = []
    for net in sorted(netlist.driver):
        if netlist.support(net) != support:
            continue
        result = netlist.value(net, sources, memo, ones)
        if result in (wanted, ~wanted & ones):
            cell, _ = netlist.driver[net]
            kind = "register" if netlist.sequential(cell) else \
                "copy" if BUFFERS.match(netlist.cells[cell][0]) else "root"
            polarity = "true" if result == wanted else "complement"
            found.append((kind != "register", kind == "copy", net, cell, kind, polarity))
    if not found:
        return [f"# {key}: {text}; no net over {count} registers"]
    found.sort()
    lines = [f"# {key}: {text}; {len(found)} nets, shown over all {1 << count} values of {count} registers"]
    lines.extend(f"tap {key} {net} {cell} {kind} {polarity} {len(netlist.loads.get(net, []))}"
                 for _, _, net, cell, kind, polarity in found)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True, choices=["oct_slice", "oct_top"])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--verify", metavar="TAPS", help="check the change's nets against the 2.2 terms, with "
                        "the moved pins' old nets of this tap list as cut points")
    parser.add_argument("--prefix", default="trial_", help="prefix of the change's net names")
    parser.add_argument("--flag", help="the slice's ERROR_SEEN register (default: PREFIX + error_seen_n)")
    args = parser.parse_args()

    directions, functions = read_liberty(args.libs)
    netlist = Netlist(args.netlist, args.module, directions, functions)
    level = "slice" if args.module == "oct_slice" else "top"
    if args.verify:
        cuts = {line.split()[1]: line.split()[4] for line in open(args.verify) if line.startswith("pin ")}
        flag = args.flag or f"{args.prefix}error_seen_n"
        lines = [verify(netlist, *check, cuts) for check in checks(level, args.prefix, flag)]
        print("\n".join(lines))
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        return
    lines = [f"# Tap nets of {args.netlist}, written by flow/eco/spare_trial_taps.py",
             "# tap KEY NET DRIVER register|root|copy true|complement LOADS"]
    found = {}
    for key, registers, term, text in TAPS[level]:
        found[key] = prove(netlist, key, registers, term, text)
        print("\n".join(found[key][:3]))
        lines.extend(found[key])
    lines.append("# pin KEY INSTANCE PIN NET true|complement: register inputs that the change takes over")
    for key, tap, register in MOVES[level]:
        pins = moved_pins(netlist, key, found[tap] if tap else None, register)
        print("\n".join(pins))
        lines.extend(pins)
    if level == "slice":
        pins = issue_loads(netlist)
        print("\n".join(pins))
        lines.extend(pins)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
