import asm
from asm import decode, OP_CTL, OP_LINE, OP_WAIT, OP_BR, OP_DJNZ, OP_DISP, OP_LDI, OP_ADDI, OP_SET, OP_STORE

M16 = 0xFFFF
M32 = 0xFFFFFFFF
M64 = (1 << 64) - 1

REGION_WORDS = 128
QUEUE_ENTRIES = 4
# a sent position is POS as it stands when its turn comes, up to this many cycles after the commit
POSITION_WAIT = 16
CHANNELS = 4
PARTS = 4
ALL_CHANNELS = CHANNELS * PARTS
PARTITIONS = 4


# a program or scenario left what the specification defines
class ModelError(Exception):
    pass


def mask(width):
    return (1 << width) - 1


def crc_width(value):
    return 32 if value == 0 else value


def crc_step(crc, bit, poly, width):
    feedback = ((crc >> (width - 1)) & 1) ^ bit
    crc = (crc << 1) & mask(width)
    if feedback:
        crc ^= poly & mask(width)
    return crc


def crc_bits(bits, poly, width, init=0, xor=0):
    crc = init & mask(width)
    for bit in bits:
        crc = crc_step(crc, bit, poly, width)
    return (crc ^ xor) & mask(width)


def to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


# the kept field of RX, reversed (IMM[6]) and then decoded from Gray code (IMM[7])
def position_value(rx, imm):
    width = imm & 0x3F
    if width == 0 or width > 48:
        width = 48
    value = rx & mask(width)
    if imm & 0x40:
        value = int(format(value, f"0{width}b")[::-1], 2)
    if imm & 0x80:
        shift = 1
        while shift < width:
            value ^= value >> shift
            shift *= 2
    return value


def sext16(value):
    return value - 0x10000 if value & 0x8000 else value


class Frame:
    def __init__(self, channel, seq, status, words, commit_cycle):
        self.channel = channel
        self.seq = seq
        self.status = status
        self.words = words
        self.commit_cycle = commit_cycle
        self.served_cycle = None
        self.reserved = len(words) + 1

    def header(self):
        return ((self.seq & M16) << 16) | ((self.status & 0xFF) << 8) | (len(self.words) & 0xFF)

    def beats(self):
        beats = [((self.channel & 0xF) << 32 | self.header(), not self.words)]
        for k in range(0, len(self.words), 2):
            low = self.words[k]
            high = self.words[k + 1] if k + 1 < len(self.words) else 0
            beats.append(((high << 32) | low, k + 2 >= len(self.words)))
        return beats


class Channel:
    def __init__(self, number, image=None):
        self.number = number
        self.memory = list(image) if image else [0] * asm.WORDS
        self.match = [(0, 0, 0)] * 16
        self.settings = {"rate": 0, "delay": 0, "linecfg": 0, "poly": 0, "init": 0,
                         "xor": 0, "width": 0, "mask": 0}
        self.reset()

    def reset(self):
        self.running = False
        self.stopping = False
        self.pc = 0
        self.bubble = False
        self.regs = [0, 0, 0, 0]
        self.timer = 0
        self.rx = 0
        self.rx_before_clear = None
        self.mask_before_set = None
        self.tx = 0
        self.crc = 0
        self.ts = 0
        self.pos = 0
        self.crc_ok = 0
        self.trig = False
        self.overflow = False
        self.seq = 0

        # line unit
        self.clk_out = self.settings["linecfg"] & 1
        self.en_out = 0
        self.data_out = 0
        self.gen_running = False
        self.gen_armed = False
        self.gen_armed_from = 0
        self.gen_virtual = False
        self.gen_acc = 0
        self.gen_edges = 0
        self.gen_total = 0
        self.gen_level = 0
        self.gen_stopped_at = None
        self.ticks = set()
        self.launches = set()
        self.sync = [1, 1]
        self.previous_bit = 1

        # store queue and region
        self.queue = []
        self.used = 0
        self.open_words = 0
        self.frame_bad = False
        self.frame_open = False
        self.assembling = []
        self.frames = []
        self.discarded = []
        self.positions = []
        self.irqs = []
        self.entries = []
        self.pushes = []
        self.trace = []
        self.stamps = []
        self.sent = 0
        self.last_shift = None
        self.position_commit = None
        self.first_cycle = 0

    def setting(self, name, value):
        self.settings[name] = value
        if name == "linecfg" and not self.gen_running:
            self.clk_out = value & 1

    def start(self, address, cycle):
        if self.running:
            raise ModelError(f"channel {self.number}: start while running")
        self.running = True
        self.pc = address & 0xFF
        self.bubble = False
        self.first_cycle = cycle + 1

    # line unit
    def delay(self):
        value = self.settings["delay"] & 0xFF
        return 1 if value == 0 else min(value, 128)

    def begin_generator(self, edge, periods, virtual, cycle):
        if self.gen_running:
            raise ModelError(f"channel {self.number}: clock start while the generator runs (cycle {cycle})")
        if self.gen_stopped_at is not None and cycle - self.gen_stopped_at < asm.STOP_TO_START:
            raise ModelError(f"channel {self.number}: clock start {cycle - self.gen_stopped_at} cycles after a stop")
        self.gen_running = True
        self.gen_armed = False
        self.gen_virtual = virtual
        self.gen_acc = 0
        self.gen_total = 2 * periods
        self.gen_edges = 0
        self.gen_level = self.settings["linecfg"] & 1
        self.make_edge(edge)

    def make_edge(self, edge):
        leading = self.gen_edges % 2 == 0
        sedge = (self.settings["linecfg"] >> 1) & 1
        sample = leading if sedge == 0 else not leading
        if sample:
            self.ticks.add(edge + self.delay())
        else:
            self.launches.add(edge)
        self.gen_level ^= 1
        self.gen_edges += 1
        if self.gen_edges == self.gen_total:
            self.gen_running = False

    def step(self, cycle, pin, tbase, system):
        rxbit = self.sync[1]
        previous = self.previous_bit
        tick = cycle in self.ticks
        launch = cycle in self.launches
        self.ticks.discard(cycle)
        self.launches.discard(cycle)
        gen_idle = not (self.gen_running or self.gen_armed)
        timer_zero = self.timer == 0
        effects = {}

        if self.running and cycle >= self.first_cycle:
            if self.bubble:
                self.bubble = False
            else:
                self.execute(cycle, rxbit, tick, launch, gen_idle, timer_zero, tbase, effects, system)

        # clock generator
        edge = cycle + 1
        line = effects.get("line")
        if line and line["cmd"] == 1:
            self.gen_running = False
            self.gen_armed = False
            self.gen_stopped_at = cycle
        elif line and line["cmd"] == 2:
            self.begin_generator(edge, line["n"], line["virt"], cycle)
        elif line and line["cmd"] == 3:
            if self.gen_running:
                raise ModelError(f"channel {self.number}: clock armed while the generator runs (cycle {cycle})")
            if self.gen_stopped_at is not None and cycle - self.gen_stopped_at < asm.STOP_TO_START:
                raise ModelError(f"channel {self.number}: clock armed {cycle - self.gen_stopped_at} cycles after a stop")
            self.gen_armed = True
            self.gen_armed_from = cycle + 1
            self.gen_pending = (line["n"], line["virt"])
        elif self.gen_running:
            self.gen_acc += self.settings["rate"]
            if self.gen_acc > M16:
                self.gen_acc &= M16
                self.make_edge(edge)
        elif self.gen_armed and cycle >= self.gen_armed_from and rxbit == 0 and previous == 1:
            periods, virtual = self.gen_pending
            self.gen_armed = False
            self.begin_generator(edge, periods, virtual, cycle)

        # timer
        if "timer" in effects:
            self.timer = effects["timer"]
        elif self.timer:
            self.timer -= 1

        # line outputs
        if line:
            if line["enw"]:
                self.en_out = line["en"]
            if line["dow"]:
                self.data_out = line["do"]
        if "data" in effects:
            self.data_out = effects["data"]
        idle_level = self.settings["linecfg"] & 1
        if self.gen_running and not self.gen_virtual:
            self.clk_out = self.gen_level
        else:
            self.clk_out = idle_level

        # synchronizer
        self.previous_bit = rxbit
        self.sync = [pin, self.sync[0]]

    def match_lookup(self, rx, mask_value=None):
        mask_value = self.settings["mask"] if mask_value is None else mask_value
        for enable, value, target in self.match:
            if enable and ((rx ^ value) & mask_value & M16) == 0:
                return target
        return None

    def dispatch_rx(self):
        return self.rx if self.rx_before_clear is None else self.rx_before_clear

    def execute(self, cycle, rxbit, tick, launch, gen_idle, timer_zero, tbase, effects, system):
        word = self.memory[self.pc]
        d = decode(word)
        op = d["op"]
        nxt = (self.pc + 1) & 0xFF
        target = d["target"]
        new_pc, bubble = nxt, False
        old_rx_for_dispatch = self.dispatch_rx()
        if self.mask_before_set is not None and asm.is_dispatch(word):
            raise ModelError(f"channel {self.number}: dispatch in the cycle after SET MATCH_MASK (cycle {cycle})")
        self.rx_before_clear = None
        self.mask_before_set = None
        self.trace.append((cycle, self.pc))

        if op == OP_CTL:
            func = d["func"]
            if func == 1:
                self.stop(cycle, system)
                return
            elif func == 2:
                self.irqs.append(cycle)
            elif func == 3:
                self.ts = tbase(cycle - 2)
                self.stamps.append(cycle)
            elif func == 4:
                if self.position_commit is not None and cycle - self.position_commit <= POSITION_WAIT:
                    raise ModelError(f"channel {self.number}: CTL POS {cycle - self.position_commit} cycles "
                                     f"after a COMMIT that sends POS (cycle {cycle})")
                self.pos = position_value(self.rx, d["imm"])
            elif func == 5:
                if (d["imm"] >> 8) & 1:
                    self.position_commit = cycle
                self.push_commit(cycle, d["imm"] & 0xFF, (d["imm"] >> 8) & 1)
            elif func == 6:
                self.crc = self.settings["init"] & mask(crc_width(self.settings["width"]))
            elif func == 7:
                width = crc_width(self.settings["width"])
                self.crc_ok = int(((self.crc ^ self.settings["xor"]) & mask(width)) == (self.rx & mask(width)))
            elif func == 8:
                self.rx_before_clear = self.rx
                self.rx = 0

        elif op == OP_LINE:
            effects["line"] = d

        elif op == OP_WAIT:
            events = {0: True, 1: tick, 2: launch, 3: gen_idle, 4: rxbit != self.previous_bit,
                      5: self.trig, 6: timer_zero, 7: tick or timer_zero}
            if not events[d["evt"]]:
                new_pc = self.pc
            else:
                if d["evt"] == 5:
                    self.trig = False
                width = crc_width(self.settings["width"])
                if d["txb"]:
                    txbit = (self.tx >> 31) & 1
                    effects["data"] = txbit
                    self.tx = (self.tx << 1) & M32
                    if d["crcb"] and not d["rxb"]:
                        self.crc = crc_step(self.crc, txbit, self.settings["poly"], width)
                if d["rxb"]:
                    if self.last_shift == cycle - 1:
                        raise ModelError(f"channel {self.number}: RX shifted in consecutive cycles ({cycle})")
                    self.last_shift = cycle
                    self.rx = ((self.rx << 1) | rxbit) & M64
                    if d["crcb"]:
                        self.crc = crc_step(self.crc, rxbit, self.settings["poly"], width)
                br = d["br"]
                taken = False
                if br == 1:
                    taken = True
                elif br == 2:
                    taken = rxbit == 1
                elif br == 3:
                    taken = rxbit == 0
                elif br == 4:
                    # a receive and dispatch right after RXCLR shifts RX from before the clear
                    seen = ((old_rx_for_dispatch << 1) | rxbit) & M64 if d["rxb"] else old_rx_for_dispatch
                    hit = self.match_lookup(seen)
                    if hit is not None:
                        target, taken = hit, True
                elif br == 5:
                    taken = timer_zero
                if taken:
                    new_pc, bubble = target, True

        elif op == OP_BR:
            cond = d["cond"]
            values = {0: True, 1: rxbit == 1, 2: tick, 3: self.crc_ok == 1,
                      4: self.match_lookup(old_rx_for_dispatch) is not None, 5: gen_idle,
                      6: self.trig, 7: timer_zero, 8: self.regs[0] == 0, 9: self.regs[1] == 0,
                      10: self.regs[2] == 0, 11: self.regs[3] == 0, 12: self.overflow,
                      13: self.frame_open, 14: False, 15: False}
            if values[cond] != bool(d["neg"]):
                if d["skip"]:
                    new_pc, bubble = (self.pc + 2) & 0xFF, True
                else:
                    new_pc, bubble = target, True

        elif op == OP_DJNZ:
            reg = d["reg"]
            self.regs[reg] = (self.regs[reg] - 1) & M16
            if self.regs[reg]:
                new_pc, bubble = target, True

        elif op == OP_DISP:
            hit = self.match_lookup(old_rx_for_dispatch)
            if hit is not None:
                new_pc, bubble = hit, True
            elif d["missj"]:
                new_pc, bubble = target, True

        elif op == OP_LDI:
            dest, imm = d["dest"], d["imm"]
            if dest < 4:
                self.regs[dest] = imm
            elif dest == 4:
                effects["timer"] = imm
            elif dest == 5:
                self.tx = imm << 16
            elif dest == 6:
                self.tx = (self.tx & 0xFFFF0000) | imm

        elif op == OP_ADDI:
            reg = d["reg"]
            self.regs[reg] = (self.regs[reg] + sext16(d["imm"])) & M16

        elif op == OP_SET:
            cfg, imm = d["cfg"], d["imm"]
            s = self.settings
            if cfg == 0:
                if imm > asm.RATE_MAX:
                    raise ModelError(f"channel {self.number}: RATE 0x{imm:04x} above 0x{asm.RATE_MAX:04x}")
                s["rate"] = imm
            elif cfg == 1:
                if self.gen_running or self.gen_armed or any(t > cycle for t in self.ticks):
                    raise ModelError(f"channel {self.number}: SET DELAY while an edge is in the delay line "
                                     f"(cycle {cycle})")
                s["delay"] = imm & 0xFF
            elif cfg == 2:
                s["linecfg"] = imm & 7
            elif cfg in (3, 4):
                s["poly"] = (s["poly"] & 0xFFFF0000) | imm if cfg == 3 else (s["poly"] & M16) | imm << 16
            elif cfg in (5, 6):
                s["init"] = (s["init"] & 0xFFFF0000) | imm if cfg == 5 else (s["init"] & M16) | imm << 16
            elif cfg in (7, 8):
                s["xor"] = (s["xor"] & 0xFFFF0000) | imm if cfg == 7 else (s["xor"] & M16) | imm << 16
            elif cfg == 9:
                s["width"] = imm & 0x3F
            elif cfg == 10:
                self.mask_before_set = s["mask"]
                s["mask"] = imm

        elif op == OP_STORE:
            src, width = d["src"], crc_width(self.settings["width"])
            values = {0: self.rx & M32, 1: (self.rx >> 32) & M32, 2: self.ts, 3: self.pos & M32,
                      4: (self.pos >> 32) & M16, 5: (self.crc ^ self.settings["xor"]) & mask(width),
                      6: (self.regs[1] << 16) | self.regs[0], 7: (self.regs[3] << 16) | self.regs[2],
                      8: d["imm"]}
            if src in values:
                self.push_store(cycle, values[src], src == 2)

        self.pc, self.bubble = new_pc, bubble

    # store queue and region
    def push_store(self, cycle, value, stamp=False):
        self.entries.append(cycle)
        self.pushes.append((cycle, 0, value, stamp))
        need = 1 if self.frame_open else 2
        if len(self.queue) < QUEUE_ENTRIES and self.used + need <= REGION_WORDS:
            self.used += need
            self.open_words += need
            self.frame_open = True
            self.queue.append({"kind": "store", "value": value, "stamp": stamp, "cycle": cycle})
        else:
            self.overflow = True
            self.frame_bad = True

    def push_commit(self, cycle, status, send_position):
        self.entries.append(cycle)
        self.pushes.append((cycle, 1, status | send_position << 8, False))
        seq = self.seq
        self.seq = (self.seq + 1) & M16
        need = 0 if self.frame_open else 1
        if len(self.queue) < QUEUE_ENTRIES and self.used + need <= REGION_WORDS:
            self.used += need
            reserved = self.open_words + need
            good = not self.frame_bad
            self.queue.append({"kind": "commit", "seq": seq, "status": status, "good": good,
                               "reserved": reserved, "cycle": cycle})
            if good and send_position:
                self.positions.append((cycle, self.pos))
            self.frame_open = False
            self.frame_bad = False
            self.open_words = 0
        else:
            self.overflow = True
            self.frame_bad = True

    def stop(self, cycle, system=None):
        self.running = False
        self.rx_before_clear = None
        self.mask_before_set = None
        self.stopping = True
        self.gen_running = False
        self.gen_armed = False
        self.gen_stopped_at = cycle
        self.queue.append({"kind": "stop", "cycle": cycle})
        self.pushes.append((cycle, 2, 0, False))

    def serve(self, cycle):
        entry = self.queue.pop(0)
        kind = entry["kind"]
        if kind == "store":
            self.assembling.append((entry["value"], entry["stamp"]))
        elif kind == "commit":
            if entry["good"]:
                frame = Frame(self.number, entry["seq"], entry["status"], [w for w, _ in self.assembling],
                              entry["cycle"])
                frame.stamps = [i for i, (_, stamp) in enumerate(self.assembling) if stamp]
                frame.served_cycle = cycle
                frame.reserved = entry["reserved"]
                self.frames.append(frame)
            else:
                self.discarded.append(entry["seq"])
                self.used -= entry["reserved"]
            self.assembling = []
        else:
            if self.frame_open:
                self.discarded.append(self.seq)
                self.seq = (self.seq + 1) & M16
                self.used -= self.open_words
                self.open_words = 0
                self.frame_open = False
                self.frame_bad = False
            self.assembling = []
            self.stopping = False


class SyncEncoder:

    LATENCY = 2
    TIMEOUT = 20

    def __init__(self, protocol, channel):
        self.protocol = protocol
        self.channel = channel
        self.idle = True
        self.frames = 0
        self.out = 1
        self.pending = []
        self.last_clk = None
        self.last_edge = 0
        self.rising = 0
        self.mode = 0
        self.bits = []
        self.log = []

    def frame_bits(self, f):
        c = self.channel
        if self.protocol == "biss":
            position = encoder_position("biss", c, f)
            n_error, n_warning = 1, 0 if f % 4 == 3 else 1
            data = to_bits(position, 26) + [n_error, n_warning]
            crc = crc_bits(data, 0x03, 6, 0, 0x3F)
            if (c + f) % 7 == 6:
                crc ^= 1
            return 1, [1, 0, 1, 0] + data + to_bits(crc, 6), position
        if self.protocol == "endat":
            position = encoder_position("endat", c, f)
            data = [0, 0] + [(position >> i) & 1 for i in range(25)]
            crc = crc_bits(data, 0x0B, 5, 0x1F, 0x1F)
            if (c + f) % 7 == 6:
                crc ^= 1
            return 0, [0] * 10 + [1] + data + to_bits(crc, 5), position
        position = encoder_position("ssi", c, f)
        return 1, to_bits(position ^ (position >> 1), 25), position

    def step(self, cycle, clk, md):
        if self.last_clk is None:
            self.last_clk = clk
        if clk != self.last_clk:
            self.last_edge = cycle
            if clk == 0 and self.idle:
                self.idle = False
                pre, self.bits, position = self.frame_bits(self.frames)
                self.log.append((cycle, self.frames, position))
                self.frames += 1
                self.rising = 0
                self.mode = 0
                self.pending.append((cycle + self.LATENCY, pre))
            elif clk == 1 and not self.idle:
                p = self.rising
                if self.protocol == "endat" and 2 <= p <= 7:
                    self.mode = (self.mode << 1) | md
                bit = self.bits[p] if p < len(self.bits) else 0
                if self.protocol == "endat" and p >= 8 and self.mode != 0b000111:
                    bit = 0
                self.pending.append((cycle + self.LATENCY, bit))
                self.rising += 1
        elif not self.idle and clk == 1 and cycle - self.last_edge >= self.TIMEOUT:
            self.idle = True
            self.pending.append((cycle, 1))
        self.last_clk = clk
        while self.pending and self.pending[0][0] <= cycle:
            self.out = self.pending.pop(0)[1]
        return self.out


class AsyncEncoder:
    BIT = 8
    REQUEST = 0x02
    ANSWER_AFTER = 88

    def __init__(self, channel):
        self.channel = channel
        self.frames = 0
        self.last_md = 1
        self.found = None
        self.samples = []
        self.answer = {}
        self.busy_until = -1
        self.log = []

    @staticmethod
    def character(value):
        return [0] + [(value >> i) & 1 for i in range(8)] + [1]

    def response(self, f):
        c = self.channel
        position = encoder_position("async", c, f)
        payload = [self.REQUEST, 0x00, position & 0xFF, (position >> 8) & 0xFF, (position >> 16) & 0xFF]
        wire = []
        for byte in payload:
            wire += [(byte >> i) & 1 for i in range(8)]
        crc = crc_bits(wire, 0x07, 8)
        if (c + f) % 7 == 6:
            crc ^= 1
        crc_char = int("".join(str(b) for b in reversed(to_bits(crc, 8))), 2)
        bits = []
        for byte in payload + [crc_char]:
            bits += self.character(byte)
        return bits, position

    def step(self, cycle, clk, md):
        if cycle > self.busy_until:
            if self.found is None:
                if md == 0 and self.last_md == 1:
                    self.found = cycle
                    self.samples = []
            elif (cycle - self.found - 4) % self.BIT == 0:
                self.samples.append(md)
                if len(self.samples) == 10:
                    start = self.found
                    self.found = None
                    value = sum(b << i for i, b in enumerate(self.samples[1:9]))
                    if self.samples[0] == 0 and self.samples[9] == 1 and value == self.REQUEST:
                        bits, position = self.response(self.frames)
                        self.log.append((cycle, self.frames, position))
                        self.frames += 1
                        begin = start + self.ANSWER_AFTER
                        for j, bit in enumerate(bits):
                            for k in range(self.BIT):
                                self.answer[begin + j * self.BIT + k] = bit
                        self.busy_until = begin + len(bits) * self.BIT
        self.last_md = md
        return self.answer.pop(cycle, 1)


def encoder_position(protocol, channel, frame):
    width = {"biss": 26, "endat": 25, "ssi": 25, "async": 24}[protocol]
    return (0x1234567 * (channel + 1) + 0x9E3779 * frame) % (1 << width)


def make_encoder(protocol, channel):
    if protocol == "async":
        return AsyncEncoder(channel)
    if protocol == "loopback":
        return None
    return SyncEncoder(protocol, channel)


class Cable:

    def __init__(self, round_trip):
        self.out = round_trip // 2
        self.back = round_trip - self.out


class System:

    def __init__(self, channels=ALL_CHANNELS):
        self.channels = [Channel(c) for c in range(channels)]
        self.encoders = [None] * channels
        self.cables = [Cable(0)] * channels
        self.history = [dict(clk=[], en=[], data=[], out=[]) for _ in range(channels)]
        self.start_sel = [0] * channels
        self.triggers = {}
        self.trigger_ts = [0] * 8
        self.trig_events = []
        self.starts = {}
        self.stops = {}
        self.ready = lambda cycle: 1
        self.pins = {}
        self.arbiter = [0] * PARTITIONS
        self.packer = [dict(next=0, frame=None, beats=[]) for _ in range(PARTITIONS)]
        self.merge_next = 0
        self.merge_frame = None
        self.beats = []
        self.cycle = 0

    def tbase(self, cycle):
        return cycle & M32

    def trigger(self, cycle, bit, length=4):
        for n in range(cycle, cycle + length):
            self.triggers.setdefault(n, set()).add(bit)

    def trig_level(self, cycle, bit):
        return bit in self.triggers.get(cycle, ())

    def history_value(self, c, name, cycle, default):
        values = self.history[c][name]
        return values[cycle] if 0 <= cycle < len(values) else default

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def step(self):
        n = self.cycle

        # trigger unit: E0 is edge n when trig_i rose in cycle n-1
        for bit in range(8):
            if self.trig_level(n - 1, bit) and not self.trig_level(n - 2, bit):
                self.trigger_ts[bit] = self.tbase(n - 1)
                self.trig_events.append((n - 1, bit))
                for c, sel in enumerate(self.start_sel):
                    if sel & 8 and sel & 7 == bit:
                        self.starts.setdefault(n + 3, []).append(("trigger", c))

        # starts and triggers taken at edge n
        for kind, c in self.starts.pop(n, []):
            channel = self.channels[c]
            if kind == "trigger":
                if channel.running:
                    channel.trig = True
                elif channel.stopping:
                    pass
                elif channel.settings["linecfg"] & 4:
                    channel.start(0, n)
            elif not channel.stopping:
                channel.start(kind[1], n)

        # a ring stop at edge n: nothing executes from cycle n on
        for c in self.stops.pop(n, []):
            if self.channels[c].running:
                self.channels[c].stop(n)

        # encoders and cables
        for c, channel in enumerate(self.channels):
            h = self.history[c]
            h["clk"].append(channel.clk_out)
            h["en"].append(channel.en_out)
            h["data"].append(channel.data_out)
            encoder = self.encoders[c]
            cable = self.cables[c]
            if encoder is None:
                mode = self.pins.get(c)
                out = channel.data_out if mode == "loopback" else 0 if mode == "low" else 1
            else:
                seen = n - cable.out
                clk = self.history_value(c, "clk", seen, h["clk"][0])
                en = self.history_value(c, "en", seen, 0)
                md = self.history_value(c, "data", seen, 1) if en else 1
                out = encoder.step(n, clk, md)
            h["out"].append(out)
            pin = self.history_value(c, "out", n - (cable.back if encoder else 0), 1)
            channel.step(n, pin, self.tbase, self)

        # port A, one queue entry a cycle per partition, round robin
        for p in range(len(self.channels) // CHANNELS):
            for k in range(CHANNELS):
                local = (self.arbiter[p] + k) % CHANNELS
                channel = self.channels[p * CHANNELS + local]
                if channel.queue and channel.queue[0]["cycle"] < n:
                    channel.serve(n)
                    self.arbiter[p] = (local + 1) % CHANNELS
                    break

        self.result_stream(n)
        self.cycle += 1

    def result_stream(self, n):
        # one beat a cycle while ready; the latency of packer and merge is not modelled
        if not self.ready(n):
            return
        parts = len(self.channels) // CHANNELS
        if self.merge_frame is None:
            for k in range(parts):
                p = (self.merge_next + k) % parts
                frame = self.take_frame(p)
                if frame:
                    self.merge_frame = [frame, frame.beats()]
                    self.merge_next = (p + 1) % parts
                    break
        if self.merge_frame is None:
            return
        frame, beats = self.merge_frame
        self.beats.append((n,) + beats.pop(0))
        if not beats:
            self.channels[frame.channel].used -= frame.reserved
            self.merge_frame = None

    def take_frame(self, p):
        packer = self.packer[p]
        for k in range(CHANNELS):
            local = (packer["next"] + k) % CHANNELS
            channel = self.channels[p * CHANNELS + local]
            if channel.sent < len(channel.frames):
                channel.sent += 1
                packer["next"] = (local + 1) % CHANNELS
                return channel.frames[channel.sent - 1]
        return None


# ring packets and addresses
RING_READ, RING_WRITE, RING_RESPONSE, RING_ERROR = range(4)


def ring_packet(kind, address, data=0):
    return {"valid": 1, "kind": kind, "addr": address & M16, "data": data & M32}


def channel_address(part, local, space, offset):
    # space 0 instruction memory, 1 registers, 2 match entries
    return ((part + 1) << 13) | (local << 10) | (space << 8) | (offset & 0xFF)


def frame_buffer_address(part, word):
    return ((part + 1) << 13) | (1 << 12) | (1 << 9) | (word & 0x1FF)


def match_entry_word(enable, target, value):
    return ((enable & 1) << 24) | ((target & 0xFF) << 16) | (value & M16)


def top_address(register):
    return register & 0x1FFF


def snapshot_words(position):
    return position & M32, (position >> 32) & M16
