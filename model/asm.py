#!/usr/bin/env python3
import argparse
import re
import sys

WORDS = 256
RATE_MAX = 0x5556
BURST_ENTRIES = 4
BURST_WINDOW = 16
STOP_TO_START = 4
POSITION_WAIT = 16

OP_CTL, OP_LINE, OP_WAIT, OP_BR, OP_DJNZ, OP_DISP, OP_LDI, OP_ADDI, OP_SET, OP_STORE = range(10)

CTL = {"nop": 0, "stop": 1, "irq": 2, "stamp": 3, "pos": 4, "commit": 5,
       "crcinit": 6, "crcchk": 7, "rxclr": 8}
EVENTS = {"now": 0, "tick": 1, "launch": 2, "idle": 3, "change": 4, "trig": 5,
          "timer": 6, "tickortimer": 7}
WAIT_BRANCH = {"never": 0, "always": 1, "bit1": 2, "bit0": 3, "disp": 4, "timer": 5}
CONDITIONS = {"always": 0, "bit1": 1, "tick": 2, "crcok": 3, "hit": 4, "idle": 5,
              "trig": 6, "timer": 7, "r0z": 8, "r1z": 9, "r2z": 10, "r3z": 11,
              "ovf": 12, "open": 13}
LINE_CMD = {"halt": 1, "start": 2, "fall": 3}
REGISTERS = {"r0": 0, "r1": 1, "r2": 2, "r3": 3}
LDI_DEST = {"r0": 0, "r1": 1, "r2": 2, "r3": 3, "timer": 4, "txhi": 5, "txlo": 6}
SETTINGS = {"rate": 0, "delay": 1, "linecfg": 2, "polylo": 3, "polyhi": 4,
            "initlo": 5, "inithi": 6, "xorlo": 7, "xorhi": 8, "width": 9, "mask": 10}
SOURCES = {"rxlo": 0, "rxhi": 1, "ts": 2, "poslo": 3, "poshi": 4, "crc": 5,
           "r10": 6, "r32": 7, "imm": 8}
POS_OPTIONS = {"rev": 0x40, "gray": 0x80}
ALLOWANCES = {"rxclr-dispatch"}


class AsmError(Exception):
    pass


class Instruction:
    def __init__(self, address, line, text, mnemonic, operands, allow):
        self.address = address
        self.line = line
        self.text = text
        self.mnemonic = mnemonic
        self.operands = operands
        self.allow = allow
        self.word = 0


def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


def decode(word):
    op = (word >> 28) & 0xF
    bits = lambda low, width: (word >> low) & ((1 << width) - 1)
    d = {"op": op, "target": bits(0, 8), "imm": bits(0, 16)}
    if op == OP_CTL:
        d["func"] = bits(24, 4)
    elif op == OP_LINE:
        d.update(enw=bits(27, 1), en=bits(26, 1), dow=bits(25, 1), do=bits(24, 1),
                 cmd=bits(22, 2), virt=bits(21, 1), n=bits(8, 8) or 256)
    elif op == OP_WAIT:
        d.update(evt=bits(25, 3), rxb=bits(24, 1), crcb=bits(23, 1), txb=bits(22, 1),
                 br=bits(19, 3))
    elif op == OP_BR:
        d.update(cond=bits(24, 4), neg=bits(23, 1), skip=bits(22, 1))
    elif op in (OP_DJNZ, OP_ADDI):
        d["reg"] = bits(24, 2)
    elif op == OP_DISP:
        d["missj"] = bits(23, 1)
    elif op == OP_LDI:
        d["dest"] = bits(24, 4)
    elif op == OP_SET:
        d["cfg"] = bits(24, 4)
    elif op == OP_STORE:
        d["src"] = bits(24, 4)
    return d


def is_entry(word):
    d = decode(word)
    return d["op"] == OP_STORE or (d["op"] == OP_CTL and d["func"] == CTL["commit"])


def is_dispatch(word):
    d = decode(word)
    return (d["op"] == OP_DISP or (d["op"] == OP_BR and d["cond"] == CONDITIONS["hit"])
            or (d["op"] == OP_WAIT and d["br"] == WAIT_BRANCH["disp"]))


class Assembler:
    def __init__(self, path):
        self.path = path
        self.symbols = {}
        self.program = []

    def fail(self, line, message):
        raise AsmError(f"{self.path}:{line}: {message}")

    def number(self, token, line):
        token = token.strip()
        if token in self.symbols:
            return self.symbols[token]
        negative = token.startswith("-")
        body = token[1:] if negative else token
        try:
            if body.lower().startswith("0x"):
                value = int(body[2:], 16)
            elif body.lower().startswith("0b"):
                value = int(body[2:], 2)
            else:
                value = int(body, 10)
        except ValueError:
            self.fail(line, f"unknown symbol or bad number '{token}'")
        return -value if negative else value

    def ranged(self, token, low, high, line, what):
        value = self.number(token, line)
        if not low <= value <= high:
            self.fail(line, f"{what} {value} out of range {low} to {high}")
        return value

    def parse(self, source):
        pending_allow = set()
        address = 0
        for number, raw in enumerate(source.splitlines(), 1):
            text = raw.split(";")[0].strip()
            if not text:
                continue

            # labels
            while True:
                match = re.match(r"([A-Za-z_][\w.]*)\s*:(.*)$", text)
                if not match:
                    break
                name = match.group(1)
                if name in self.symbols:
                    self.fail(number, f"'{name}' defined twice")
                self.symbols[name] = address
                text = match.group(2).strip()
            if not text:
                continue

            # directives
            tokens = text.replace(",", " ").split()
            head = tokens[0].lower()
            if head == ".equ":
                if len(tokens) != 3:
                    self.fail(number, ".equ takes a name and a value")
                self.symbols[tokens[1]] = self.number(tokens[2], number)
                continue
            if head == ".org":
                target = self.number(tokens[1], number)
                if target < address:
                    self.fail(number, ".org moves backwards")
                address = target
                continue
            if head == ".allow":
                for token in tokens[1:]:
                    if token not in ALLOWANCES:
                        self.fail(number, f"unknown allowance '{token}'")
                    pending_allow.add(token)
                continue
            if head.startswith("."):
                self.fail(number, f"unknown directive '{head}'")

            self.program.append(Instruction(address, number, raw.strip(), head,
                                            tokens[1:], pending_allow))
            pending_allow = set()
            address += 1
            if address > WORDS:
                self.fail(number, f"program longer than {WORDS} words")

    def target(self, token, line):
        return self.ranged(token, 0, WORDS - 1, line, "target")

    def encode(self, ins):
        m, ops, line = ins.mnemonic, ins.operands, ins.line

        if m in CTL:
            imm = 0
            if m == "pos":
                imm = self.ranged(ops[0], 0, 48, line, "width") % 48 if ops else 0
                for option in ops[1:]:
                    bit = POS_OPTIONS.get(option.lower())
                    if bit is None:
                        self.fail(line, f"unknown pos option '{option}'")
                    if imm & bit:
                        self.fail(line, f"pos option '{option}' given twice")
                    imm |= bit
            elif m == "commit":
                if not ops:
                    self.fail(line, "commit needs a status")
                imm = self.ranged(ops[0], 0, 255, line, "status")
                for extra in ops[1:]:
                    if extra.lower() != "pos":
                        self.fail(line, f"unknown commit option '{extra}'")
                    imm |= 0x100
            elif ops:
                self.fail(line, f"'{m}' takes no operands")
            return field(OP_CTL, 28, 4) | field(CTL[m], 24, 4) | field(imm, 0, 16)

        if m == "line":
            word = field(OP_LINE, 28, 4)
            periods = None
            rest = list(ops)
            while rest:
                token = rest.pop(0).lower()
                if token.startswith("en="):
                    word |= field(1, 27, 1) | field(self.ranged(token[3:], 0, 1, line, "en"), 26, 1)
                elif token.startswith("do="):
                    word |= field(1, 25, 1) | field(self.ranged(token[3:], 0, 1, line, "do"), 24, 1)
                elif token == "virt":
                    word |= field(1, 21, 1)
                elif token == "halt":
                    word |= field(LINE_CMD["halt"], 22, 2)
                elif token in ("start", "fall"):
                    if not rest:
                        self.fail(line, f"'{token}' needs a number of periods")
                    periods = self.ranged(rest.pop(0), 1, 256, line, "periods")
                    word |= field(LINE_CMD[token], 22, 2) | field(periods & 0xFF, 8, 8)
                else:
                    self.fail(line, f"unknown line option '{token}'")
            return word

        if m == "wait":
            if not ops or ops[0].lower() not in EVENTS:
                self.fail(line, "wait needs an event: " + " ".join(EVENTS))
            word = field(OP_WAIT, 28, 4) | field(EVENTS[ops[0].lower()], 25, 3)
            rest = list(ops[1:])
            branch = 0
            while rest:
                token = rest.pop(0).lower()
                if token == "rx":
                    word |= field(1, 24, 1)
                elif token == "crc":
                    word |= field(1, 23, 1)
                elif token == "tx":
                    word |= field(1, 22, 1)
                elif token.startswith("br="):
                    name = token[3:]
                    if name not in WAIT_BRANCH:
                        self.fail(line, f"unknown wait branch '{name}'")
                    branch = WAIT_BRANCH[name]
                    if branch and name != "disp":
                        if not rest:
                            self.fail(line, "branch needs a target")
                        word |= self.target(rest.pop(0), line)
                else:
                    self.fail(line, f"unknown wait option '{token}'")
            return word | field(branch, 19, 3)

        if m in ("br", "skip", "jmp"):
            rest = list(ops)
            if m == "jmp":
                rest.insert(0, "always")
            neg = 0
            if rest and rest[0].lower() == "not":
                neg = 1
                rest.pop(0)
            if not rest or rest[0].lower() not in CONDITIONS:
                self.fail(line, "unknown condition")
            cond = CONDITIONS[rest.pop(0).lower()]
            word = field(OP_BR, 28, 4) | field(cond, 24, 4) | field(neg, 23, 1)
            if m == "skip":
                if rest:
                    self.fail(line, "skip takes no target")
                return word | field(1, 22, 1)
            if len(rest) != 1:
                self.fail(line, "branch needs one target")
            return word | self.target(rest[0], line)

        if m == "djnz":
            if len(ops) != 2 or ops[0].lower() not in REGISTERS:
                self.fail(line, "djnz takes a register and a target")
            return field(OP_DJNZ, 28, 4) | field(REGISTERS[ops[0].lower()], 24, 2) | self.target(ops[1], line)

        if m == "disp":
            word = field(OP_DISP, 28, 4)
            if ops:
                word |= field(1, 23, 1) | self.target(ops[0], line)
            return word

        if m == "ldi":
            if len(ops) != 2 or ops[0].lower() not in LDI_DEST:
                self.fail(line, "ldi takes a destination and a value")
            imm = self.ranged(ops[1], 0, 0xFFFF, line, "immediate")
            return field(OP_LDI, 28, 4) | field(LDI_DEST[ops[0].lower()], 24, 4) | imm

        if m == "addi":
            if len(ops) != 2 or ops[0].lower() not in REGISTERS:
                self.fail(line, "addi takes a register and a value")
            imm = self.ranged(ops[1], -0x8000, 0xFFFF, line, "immediate")
            return field(OP_ADDI, 28, 4) | field(REGISTERS[ops[0].lower()], 24, 2) | field(imm, 0, 16)

        if m == "set":
            if len(ops) != 2 or ops[0].lower() not in SETTINGS:
                self.fail(line, "set takes a setting and a value: " + " ".join(SETTINGS))
            name = ops[0].lower()
            imm = self.ranged(ops[1], 0, 0xFFFF, line, "immediate")
            if name == "rate" and imm > RATE_MAX:
                self.fail(line, f"rate 0x{imm:04x} above 0x{RATE_MAX:04x} gives a half period under three cycles")
            if name == "rate" and imm == 0:
                self.fail(line, "rate 0 never makes an edge")
            limits = {"delay": 0xFF, "linecfg": 0x7, "width": 0x3F}
            if name in limits and imm > limits[name]:
                self.fail(line, f"{name} value {imm} too wide")
            return field(OP_SET, 28, 4) | field(SETTINGS[name], 24, 4) | imm

        if m == "store":
            if not ops or ops[0].lower() not in SOURCES:
                self.fail(line, "store takes a source: " + " ".join(SOURCES))
            src = SOURCES[ops[0].lower()]
            imm = 0
            if src == SOURCES["imm"]:
                if len(ops) != 2:
                    self.fail(line, "store imm takes a value")
                imm = self.ranged(ops[1], 0, 0xFFFF, line, "immediate")
            elif len(ops) != 1:
                self.fail(line, "store takes one source")
            return field(OP_STORE, 28, 4) | field(src, 24, 4) | imm

        self.fail(line, f"unknown mnemonic '{m}'")

    def assemble(self, source):
        self.parse(source)
        image = [0] * WORDS
        for ins in self.program:
            ins.word = self.encode(ins)
            if image[ins.address]:
                self.fail(ins.line, f"address {ins.address} used twice")
            image[ins.address] = ins.word
        self.by_address = {ins.address: ins for ins in self.program}
        check_rules(image, self.by_address, self.fail)
        return image


def successors(word, address, restart=False):
    # (next address, cycles until it executes); a wait counts at its shortest, one cycle.
    # With restart, a stop leads to address 0, where a trigger can start the channel again.
    d = decode(word)
    op, nxt = d["op"], (address + 1) % WORDS
    if op == OP_CTL and d["func"] == CTL["stop"]:
        return [(0, 1)] if restart else []
    if op == OP_WAIT:
        out = [(nxt, 1)]
        if d["br"] == 1:
            return [(d["target"], 2)]
        if d["br"] in (2, 3, 4, 5):
            out.append((d["target"], 2))
        return out
    if op == OP_BR:
        if d["cond"] in (14, 15):
            return [(nxt, 1)] if not d["neg"] else [((address + 2) % WORDS if d["skip"] else d["target"], 2)]
        taken = ((address + 2) % WORDS) if d["skip"] else d["target"]
        if d["cond"] == 0:
            return [(nxt, 1)] if d["neg"] else [(taken, 2)]
        return [(nxt, 1), (taken, 2)]
    if op == OP_DJNZ:
        return [(nxt, 1), (d["target"], 2)]
    if op == OP_DISP:
        return [(nxt, 1), (d["target"], 2)]
    return [(nxt, 1)]


def check_rules(image, by_address, fail):
    executable = {a for a in by_address}

    def line_of(address):
        ins = by_address.get(address)
        return ins.line if ins else 0

    for address in executable:
        d = decode(image[address])

        # branch targets inside the program
        for target, _ in successors(image[address], address):
            if target not in executable:
                fail(line_of(address), f"control reaches address {target}, which holds no instruction")

        # a dispatch right after SET MATCH_MASK has no defined result
        if d["op"] == OP_SET and d["cfg"] == SETTINGS["mask"]:
            for target, cycles in successors(image[address], address):
                if cycles == 1 and is_dispatch(image[target]):
                    fail(line_of(target), "dispatch in the cycle after set mask")

        # dispatch right after RXCLR sees the old RX
        if d["op"] == OP_CTL and d["func"] == CTL["rxclr"]:
            for target, cycles in successors(image[address], address):
                if cycles == 1 and is_dispatch(image[target]) and \
                        "rxclr-dispatch" not in by_address[target].allow:
                    fail(line_of(target), "dispatch in the cycle after rxclr sees RX before the clear "
                                          "(mark it with .allow rxclr-dispatch)")

    # two RX shifts in consecutive cycles defeat the match look-ahead
    for address in executable:
        d = decode(image[address])
        if d["op"] == OP_WAIT and d["rxb"]:
            for target, cycles in successors(image[address], address):
                s = decode(image[target])
                both_ticks = d["evt"] == EVENTS["tick"] and s.get("evt") == EVENTS["tick"]
                if cycles == 1 and s["op"] == OP_WAIT and s["rxb"] and not both_ticks:
                    fail(line_of(target), "this shift can follow the shift at address "
                                          f"{address} in the next cycle")

    # clock generator: stop to next start
    for address in executable:
        d = decode(image[address])
        if d["op"] == OP_LINE and d["cmd"] == LINE_CMD["halt"]:
            for path in walk(image, address, STOP_TO_START - 1):
                for cycle, step in path[1:]:
                    s = decode(image[step])
                    if s["op"] == OP_LINE and s["cmd"] in (2, 3):
                        fail(line_of(step), f"clock start {cycle} cycles after a stop at address {address}, "
                                            f"at least {STOP_TO_START} needed")

    # a sent position is read from POS up to 16 cycles after its commit
    for address in executable:
        d = decode(image[address])
        if d["op"] == OP_CTL and d["func"] == CTL["commit"] and (d["imm"] >> 8) & 1:
            for path in walk(image, address, POSITION_WAIT, restart=True):
                for cycle, step in path[1:]:
                    s = decode(image[step])
                    if s["op"] == OP_CTL and s["func"] == CTL["pos"]:
                        fail(line_of(step), f"pos {cycle} cycles after a commit that sends POS at address "
                                            f"{address}, inside the {POSITION_WAIT} cycles in which it is sent")

    # store burst limit
    for address in executable:
        if not is_entry(image[address]):
            continue
        for path in walk(image, address, BURST_WINDOW - 1):
            count = sum(1 for _, step in path if is_entry(image[step]))
            if count > BURST_ENTRIES:
                route = " ".join(f"{step}@{cycle}" for cycle, step in path if is_entry(image[step]))
                fail(line_of(address), f"{count} store-queue entries within {BURST_WINDOW} cycles "
                                       f"(address@cycle: {route})")


def walk(image, start, horizon, restart=False):
    # register and timer values loaded on the path are followed, so counted loops and
    # timer waits get their true length; sample ticks are at least six cycles apart
    results = []
    stack = [([(0, start)], None, (None,) * 4, None)]
    while stack:
        path, timer, regs, last_tick = stack.pop()
        cycle, address = path[-1]
        d = decode(image[address])
        op = d["op"]

        # the cycle in which this instruction completes
        done = cycle
        if op == OP_WAIT and d["evt"] in (EVENTS["timer"], EVENTS["tickortimer"]) and timer is not None:
            set_cycle, value = timer
            if d["evt"] == EVENTS["timer"]:
                done = cycle + max(0, value - (cycle - set_cycle))
        if op == OP_WAIT and d["evt"] == EVENTS["tick"] and last_tick is not None:
            done = max(cycle, last_tick + 6)
        tick = done if op == OP_WAIT and d["evt"] == EVENTS["tick"] else last_tick

        # register effects
        new_regs = list(regs)
        taken_only = None
        if op == OP_LDI and d["dest"] < 4:
            new_regs[d["dest"]] = d["imm"]
        elif op == OP_ADDI and regs[d["reg"]] is not None:
            new_regs[d["reg"]] = (regs[d["reg"]] + d["imm"]) & 0xFFFF
        elif op == OP_DJNZ and regs[d["reg"]] is not None:
            new_regs[d["reg"]] = (regs[d["reg"]] - 1) & 0xFFFF
            taken_only = new_regs[d["reg"]] != 0
        new_timer = (done + 1, d["imm"]) if op == OP_LDI and d["dest"] == 4 else timer

        extended = False
        for target, cost in successors(image[address], address, restart):
            if taken_only is not None and (cost == 2) != taken_only:
                continue
            arrive = done + cost
            if arrive <= horizon:
                stack.append((path + [(arrive, target)], new_timer, tuple(new_regs), tick))
                extended = True
        if not extended:
            results.append(path)
    return results


def write_image(path, image, header):
    with open(path, "w") as out:
        out.write(header + "\n")
        for word in image:
            out.write(f"{word:08x}\n")


def listing(assembler, image):
    lines = []
    for ins in assembler.program:
        lines.append(f"{ins.address:3d}  {image[ins.address]:08x}  {ins.text}")
    return "\n".join(lines) + "\n"


def assemble_file(path):
    with open(path) as source:
        assembler = Assembler(path)
        image = assembler.assemble(source.read())
    return assembler, image


def main():
    parser = argparse.ArgumentParser(description="assemble a channel program into a 256-word image")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("-l", "--listing")
    parser.add_argument("--header", default="// generated by python3 model/asm.py; do not edit")
    args = parser.parse_args()
    try:
        assembler, image = assemble_file(args.source)
    except AsmError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    write_image(args.output, image, args.header)
    if args.listing:
        with open(args.listing, "w") as out:
            out.write(listing(assembler, image))
    return 0


if __name__ == "__main__":
    sys.exit(main())
