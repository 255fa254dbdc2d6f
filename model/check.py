#!/usr/bin/env python3
import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm
import enc_model
import gen
from enc_model import System, Cable, encoder_position, crc_bits

ROOT = gen.ROOT
CASES = os.path.join(ROOT, "tests/cases")


def division_crc(bits, poly, width, init, xor):
    # remainder of (M(x) x^W + I(x) x^n) mod G(x), independent of the bit-serial form
    n = len(bits)
    message = 0
    for bit in bits:
        message = (message << 1) | bit
    value = (message << width) ^ (init << n)
    generator = (1 << width) | poly
    for shift in range(value.bit_length() - 1, width - 1, -1):
        if value >> shift & 1:
            value ^= generator << (shift - width)
    return (value ^ xor) & ((1 << width) - 1)


def message_bits(text):
    kind, body = text.split(":", 1)
    if kind == "b":
        return [int(b) for b in body]
    return [bit for ch in body.encode() for bit in enc_model.to_bits(ch, 8)]


def check_crc_vectors(path):
    failures = []
    for line in open(path):
        if line.startswith("//") or not line.strip():
            continue
        name, width, poly, init, xor, message, expected = line.split()
        width, poly, init, xor, expected = int(width), int(poly, 16), int(init, 16), int(xor, 16), int(expected, 16)
        bits = message_bits(message)
        serial = crc_bits(bits, poly, width, init, xor)
        divided = division_crc(bits, poly, width, init, xor)
        if serial != expected or divided != expected:
            failures.append(f"crc {name}: serial {serial:x}, division {divided:x}, expected {expected:x}")
    return failures


def check_bad_programs():
    failures = []
    paths = sorted(glob.glob(os.path.join(CASES, "ucode", "bad_*.asm")))
    if not paths:
        failures.append("no bad programs found")
    for path in paths:
        expected = open(path).readline().split("expect:", 1)[1].strip()
        try:
            asm.assemble_file(path)
            failures.append(f"{os.path.basename(path)}: assembled without error")
        except asm.AsmError as error:
            if expected not in str(error):
                failures.append(f"{os.path.basename(path)}: wrong error: {error}")
    return failures


def check_generated(work):
    failures = []
    images = os.path.join(work, "ucode")
    expected = os.path.join(work, "expected")
    os.makedirs(images, exist_ok=True)
    os.makedirs(expected, exist_ok=True)
    programs = gen.images(os.path.join(ROOT, "ucode"), images)
    gen.write(os.path.join(expected, "workload.exp"), gen.frame_records(gen.workload(programs)))
    for name, system in gen.scenarios(programs):
        gen.write(os.path.join(expected, name + ".exp"), gen.frame_records(system))
    for folder, committed in ((images, "ucode"), (expected, "model")):
        for path in sorted(glob.glob(os.path.join(folder, "*"))):
            name = os.path.basename(path)
            reference = os.path.join(CASES, committed, name)
            if not os.path.exists(reference):
                failures.append(f"{committed}/{name} missing, run make ucode")
            elif [l for l in open(path) if not l.startswith("//")] != \
                    [l for l in open(reference) if not l.startswith("//")]:
                failures.append(f"{committed}/{name} differs from the model, run make ucode")
    return failures, programs


def parse_expected(path):
    frames = {}
    for line in open(path):
        if line.startswith("//") or not line.strip():
            continue
        fields = line.split()
        if fields[0] != "frame":
            continue
        values = [int(v, 16) for v in fields[1:]]
        channel, seq, status, length, trig, cycles, stamps = values[:7]
        words = values[7:]
        if len(words) != length:
            raise ValueError(f"{path}: frame record with {len(words)} words, length {length}")
        frames.setdefault(channel, []).append(dict(seq=seq, status=status, trig=trig, cycles=cycles,
                                                   stamps=stamps, words=words))
    return frames


def reverse(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def check_workload(path, frames_per_channel=8):
    failures = []
    frames = parse_expected(path)
    for c in range(gen.ALL_CHANNELS):
        protocol = gen.PROTOCOLS[c % 4]
        got = frames.get(c, [])
        if [f["seq"] for f in got] != list(range(frames_per_channel)):
            failures.append(f"workload channel {c}: sequence numbers {[f['seq'] for f in got]}")
            continue
        if len({f["cycles"] for f in got}) != 1:
            failures.append(f"workload channel {c}: frame lengths differ")
        for f, frame in enumerate(got):
            words = frame["words"]
            where = f"workload channel {c} frame {f}"
            if frame["trig"] != f or frame["stamps"] != 0b1001 or words[0] != 3:
                failures.append(f"{where}: start stamp or trigger wrong")
            if (words[3] - words[0]) & 0xFFFFFFFF != frame["cycles"]:
                failures.append(f"{where}: stamps and cycles disagree")
            position = encoder_position(protocol, c, f)
            crc_error = (c + f) % 7 == 6 and protocol != "ssi"
            good = 0 if crc_error else 1
            status = {"biss": 0x10, "endat": 0x20, "ssi": 0x30, "async": 0x40}[protocol] | good
            if frame["status"] != status:
                failures.append(f"{where}: status {frame['status']:x}, expected {status:x}")
            if protocol == "biss":
                n_warning = 0 if f % 4 == 3 else 1
                crc = division_crc(enc_model.to_bits(position, 26) + [1, n_warning], 0x03, 6, 0, 0x3F)
                tail = ((position & 0xFFFFFF) << 8) | (1 << 7) | (n_warning << 6) | (crc ^ crc_error)
            elif protocol == "endat":
                data = [0, 0] + [(position >> i) & 1 for i in range(25)]
                crc = division_crc(data, 0x0B, 5, 0x1F, 0x1F)
                tail = (reverse(position, 25) << 5) | (crc ^ crc_error)
            elif protocol == "ssi":
                tail = position ^ (position >> 1)
            else:
                wire = []
                for byte in (0x02, 0x00, position & 0xFF, position >> 8 & 0xFF, position >> 16):
                    wire += [(byte >> i) & 1 for i in range(8)]
                crc = division_crc(wire, 0x07, 8, 0, 0)
                tail = (reverse(position, 24) << 8) | (crc ^ crc_error)
            if words[1] != position:
                failures.append(f"{where}: position {words[1]:x}, expected {position:x}")
            if words[2] != tail & 0xFFFFFFFF:
                failures.append(f"{where}: last RX word {words[2]:08x}, expected {tail & 0xFFFFFFFF:08x}")
    return failures


def spec_position(rx, imm):
    width = imm & 0x3F
    if width == 0 or width > 48:
        width = 48
    field = [(rx >> i) & 1 for i in range(width)]
    if imm >> 6 & 1:
        field = [field[width - 1 - i] for i in range(width)]
    if imm >> 7 & 1:
        bits = [sum(field[i:]) % 2 for i in range(width)]
    else:
        bits = field
    return sum(bit << i for i, bit in enumerate(bits))


def check_position_format(path):
    failures = []
    channel = enc_model.Channel(0)

    def model_position(rx, imm):
        channel.memory[0] = (asm.OP_CTL << 28) | (asm.CTL["pos"] << 24) | imm
        channel.pc = 0
        channel.rx = rx
        channel.execute(0, 1, False, False, True, True, lambda n: 0, {}, None)
        if channel.rx != rx:
            failures.append(f"pos {imm:04x} changed RX {rx:016x}")
        return channel.pos

    # vectors of the file
    for line in open(path):
        if line.startswith("//") or not line.strip():
            continue
        name, rx, imm, expected = line.split()
        rx, imm, expected = int(rx, 16), int(imm, 16), int(expected, 16)
        model, formula = model_position(rx, imm), spec_position(rx, imm)
        if model != expected or formula != expected:
            failures.append(f"vector {name}: model {model:x}, formula {formula:x}, expected {expected:x}")

    # every width and option on varied RX contents
    generator = random.Random(25)
    patterns = [(1 << 64) - 1] + [1 << bit for bit in range(64)] + [generator.getrandbits(64) for _ in range(24)]
    for imm in range(256):
        for rx in patterns:
            model, formula = model_position(rx, imm), spec_position(rx, imm)
            if model != formula:
                failures.append(f"pos {imm:02x} of RX {rx:016x}: model {model:012x}, formula {formula:012x}")
                break

    # assembler encodings
    for width in [None] + list(range(1, 49)):
        for rev, gray in ((0, 0), (1, 0), (0, 1), (1, 1)):
            if width is None and (rev or gray):
                continue
            text = "pos" + (f" {width}" if width else "") + (" rev" if rev else "") + (" gray" if gray else "")
            expected = 0x04000000 | ((width or 0) % 48) | rev << 6 | gray << 7
            word = asm.Assembler("position").assemble(text + "\nstop\n")[0]
            if word != expected:
                failures.append(f"'{text}' assembles to {word:08x}, expected {expected:08x}")
    for text in ("pos 49", "pos 25 rev rev", "pos 25 gray gray", "pos 25 binary"):
        try:
            asm.Assembler("position").assemble(text + "\nstop\n")
            failures.append(f"'{text}' assembled without error")
        except asm.AsmError:
            pass
    return failures


def check_cable_margin(programs):
    # one cycle more or less of cable, with DELAY unchanged, must not change a payload
    failures = []
    reference = gen.workload(programs, frames=2)
    for change in (-1, 1):
        system = System()
        for c, channel in enumerate(system.channels):
            protocol = gen.PROTOCOLS[c % 4]
            channel.memory = list(programs[protocol][0])
            system.encoders[c] = enc_model.make_encoder(protocol, c)
            system.cables[c] = Cable(max(0, gen.cable_cycles(c) + change))
            channel.setting("delay", 3 if protocol == "async" else gen.cable_cycles(c) + 5)
            system.start_sel[c] = 0x8
            system.starts.setdefault(10, []).append((("run", 0), c))
        for f in range(2):
            system.trigger(200 + 1000 * f, 0)
        system.run(3200)
        for c in range(gen.ALL_CHANNELS):
            if gen.cable_cycles(c) + change < 0:
                continue
            a = [(f.seq, f.status, f.words[1:3]) for f in reference.channels[c].frames]
            b = [(f.seq, f.status, f.words[1:3]) for f in system.channels[c].frames]
            if a != b:
                failures.append(f"cable {change:+d} on channel {c} changes the frames")
    return failures


def check_latency(programs):
    failures = []
    for rising in (3, 4, 5, 6, 7, 8, 9, 10):
        system = System(channels=4)
        channel = system.channels[0]
        channel.memory = list(programs["latency"][0])
        channel.setting("delay", 2)
        system.starts[10] = [(("run", 0), 0)]
        change = None
        seen = 0
        previous = channel.clk_out
        for n in range(400):
            if change is None and channel.clk_out == 1 and previous == 0:
                seen += 1
                if seen == rising:
                    change = n
            previous = channel.clk_out
            system.pins[0] = "high" if change is not None else "low"
            system.step()
        data = system.history[0]["data"]
        first = next((n for n, v in enumerate(data) if v == 1 and change is not None and n > change), None)
        if change is None or first is None or first - change != 5:
            failures.append(f"pin to branch after rising edge {rising}: change at {change}, data at {first}")
    return failures


def check_stop_by_instruction(programs):
    def setup(system, c):
        system.start_sel[c] = 0x8
    system = gen.directed(programs, "stop", [9], setup, 800, starts=[(10, 9), (410, 9)],
                          triggers=[(200, 0), (600, 0)])
    expected = parse_expected(os.path.join(CASES, "model/stop.exp"))[9]
    got = [dict(seq=f.seq, status=f.status, words=f.words) for f in system.channels[9].frames]
    want = [dict(seq=f["seq"], status=f["status"], words=f["words"]) for f in expected]
    failures = [] if got == want else [f"frames {got}, expected {want}"]
    if system.channels[9].seq != 4:
        failures.append(f"SEQ {system.channels[9].seq} after two stops, expected 4")
    return failures


def check_flags_after_stop():
    # The one-cycle views after SET MATCH_MASK and RXCLR end with a ring stop,
    # so a later start at a dispatch neither refuses it nor sees RX from before
    # the clear.
    failures = []
    source = ["set mask 0xffff", "stop", "rxclr", "stop", "disp", "stop"]
    image = asm.Assembler("flags after stop").assemble("".join(f"        {line}\n" for line in source))
    channel = enc_model.Channel(0, image)
    channel.match = [(1, 0x1234, 32)] + [(0, 0, 0)] * 15
    channel.rx = 0x1234
    cycle = 1
    for first in (0, 2):
        channel.stopping = False
        channel.start(first, cycle)
        channel.execute(cycle + 1, 0, False, False, True, False, lambda c: 0, {}, None)
        channel.stop(cycle + 2)
        channel.stopping = False
        channel.start(4, cycle + 40)
        try:
            channel.execute(cycle + 41, 0, False, False, True, False, lambda c: 0, {}, None)
        except enc_model.ModelError as error:
            failures.append(f"after the instruction at {first} and a ring stop: {error}")
        if channel.pc == 32 and first == 2:
            failures.append(f"after the instruction at {first} and a ring stop: the dispatch saw RX "
                            "from before the clear")
        channel.running = False
        cycle += 100
    return failures


def main():
    parser = argparse.ArgumentParser(description="checks of the assembler, the reference model and its data")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/model"))
    parser.add_argument("--crc-vectors", default=os.path.join(CASES, "model/crc_vectors.txt"))
    parser.add_argument("--workload", default=os.path.join(CASES, "model/workload.exp"))
    parser.add_argument("--position-vectors", default=os.path.join(CASES, "model/position_vectors.txt"))
    args = parser.parse_args()

    checks = []
    checks.append(("crc vectors", lambda: check_crc_vectors(args.crc_vectors)))
    checks.append(("program rules", check_bad_programs))
    checks.append(("position format", lambda: check_position_format(args.position_vectors)))
    state = {}

    def generated():
        failures, state["programs"] = check_generated(args.work)
        return failures
    checks.append(("generated files", generated))
    checks.append(("workload frames", lambda: check_workload(args.workload)))
    checks.append(("cable margin", lambda: check_cable_margin(state["programs"])))
    checks.append(("pin to branch", lambda: check_latency(state["programs"])))
    checks.append(("stop by instruction", lambda: check_stop_by_instruction(state["programs"])))
    checks.append(("flags after stop", check_flags_after_stop))

    failed = 0
    for name, check in checks:
        try:
            failures = check()
        except Exception as error:
            failures = [f"{type(error).__name__}: {error}"]
        for failure in failures:
            print(f"FAIL {name}: {failure}")
        if failures:
            failed += 1
        else:
            print(f"PASS {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
