#!/usr/bin/env python3
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from ssbic_model import SsbicModel

CASES = ROOT / "tests" / "cases"
DEPTH = 4096
LATENCY = 27
RESET_LATENCY = 6
SOFT_STAGE = 25
GRADIENT_STAGE = 26
LEVELS = (-3, -1, 1, 3)


def package_constant(name):
    text = (ROOT / "rtl" / "ssbic_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        sys.exit(f"make_cases: {name} not found in rtl/ssbic_pkg.sv")
    return int(match.group(1))


EQ_TAPS = package_constant("EQ_TAPS")
CENTER = EQ_TAPS // 2

# register map
OP_WRITE = 0x01
OP_READ = 0x02
EQ1 = 0x00
EQ2 = 0x08
PULSE = 0x10
ACCUMULATOR = 0x20
STEP = 0x30
CONTROL = 0x31
OFFSET = 0x32
MAPPED = sorted(
    [EQ1 + i for i in range(EQ_TAPS)]
    + [EQ2 + i for i in range(EQ_TAPS)]
    + [PULSE + j for j in range(5)]
    + [ACCUMULATOR + i for i in range(10)]
    + [STEP, CONTROL, OFFSET]
)
UNMAPPED = [address for address in range(256) if address not in MAPPED]


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def sat8(value):
    return clamp(value, -128, 127)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def level(sample):
    if sample < -64:
        return -3
    if sample < 0:
        return -1
    if sample < 64:
        return 1
    return 3


def pack_complex(real, imaginary):
    return ((real & 0xFF) << 8) | (imaginary & 0xFF)


def pack_word(samples):
    word = 0
    for position, (real, imaginary) in enumerate(samples):
        word |= pack_complex(real, imaginary) << (16 * position)
    return word


def unpack_word(word):
    return [(signed8(word >> (16 * p + 8)), signed8(word >> (16 * p))) for p in range(16)]


def accumulator_value(tap):
    real, imaginary = tap
    return (real * 256) & 0xFFFF, (imaginary * 256) & 0xFFFF


# 16-QAM symbols plus their beat term through the given model taps, formed as the block forms it
class Channel:
    def __init__(self, rng, taps, pulse=(0, 0, 64, 0, 0), offset=160, reverse=False, noise=2):
        self.rng = rng
        self.taps = taps
        self.pulse = pulse
        self.offset = offset
        self.reverse = reverse
        self.noise = noise
        self.symbols = []
        self.beats = {}
        self.produced = 0

    def symbol(self, index):
        if index < 0:
            return (0, 0)
        while len(self.symbols) <= index:
            self.symbols.append((self.rng.choice(LEVELS), self.rng.choice(LEVELS)))
        return self.symbols[index]

    def beat(self, index):
        if index in self.beats:
            return self.beats[index]
        field_real = sum(self.pulse[j] * self.symbol(index - 2 + j)[0] for j in range(5))
        field_imaginary = sum(self.pulse[j] * self.symbol(index - 2 + j)[1] for j in range(5))
        magnitude = rnd(field_real * field_real + field_imaginary * field_imaginary, 8)
        term = clamp(magnitude - self.offset, -512, 511)
        phase = index % 4
        rotation = (4 - phase) % 4 if self.reverse else phase
        value = (term, 0), (0, term), (-term, 0), (0, -term)
        self.beats[index] = value[rotation]
        return self.beats[index]

    def sample(self, index):
        real = 0
        imaginary = 0
        for j, (tap_real, tap_imaginary) in enumerate(self.taps):
            beat_real, beat_imaginary = self.beat(index - 2 + j)
            real += tap_real * beat_real - tap_imaginary * beat_imaginary
            imaginary += tap_real * beat_imaginary + tap_imaginary * beat_real
        symbol_real, symbol_imaginary = self.symbol(index)
        noise_real = self.rng.randint(-self.noise, self.noise)
        noise_imaginary = self.rng.randint(-self.noise, self.noise)
        return (sat8(32 * symbol_real + rnd(real, 10) + noise_real),
                sat8(32 * symbol_imaginary + rnd(imaginary, 10) + noise_imaginary))

    def words(self, count):
        result = []
        for _ in range(count):
            result.append([self.sample(self.produced + p) for p in range(16)])
            self.produced += 16
        return result


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.slots = []

    def __len__(self):
        return len(self.slots)

    def cycle(self, rst_n=1, valid=0, kind=0, data=0):
        self.slots.append((rst_n, valid, kind, data))
        return len(self.slots) - 1

    def gap(self, count=1, noisy=True):
        # a gap with in_type or in_data set must still be a gap
        for _ in range(count):
            if noisy:
                self.cycle(1, 0, self.rng.getrandbits(1), self.rng.getrandbits(256))
            else:
                self.cycle(1, 0, 0, 0)

    def reset(self, count, busy=False):
        for _ in range(count):
            if busy:
                self.cycle(0, 1, self.rng.getrandbits(1), self.rng.getrandbits(256))
            else:
                self.cycle(0, 0, 0, 0)

    def words(self, words):
        first = len(self.slots)
        for samples in words:
            self.cycle(1, 1, 0, pack_word(samples))
        return first

    def random_words(self, count, low=-128, high=127):
        rng = self.rng
        return self.words([[(rng.randint(low, high), rng.randint(low, high)) for _ in range(16)]
                           for _ in range(count)])

    def packet(self, operation, address, value=None):
        if value is None:
            value = self.rng.getrandbits(16)
        data = operation | (address << 8) | ((value & 0xFFFF) << 16) | (self.rng.getrandbits(224) << 32)
        return self.cycle(1, 1, 1, data)

    def write(self, address, value):
        return self.packet(OP_WRITE, address, value)

    def read(self, address):
        return self.packet(OP_READ, address)

    def noop(self):
        operation = self.rng.choice([0x00, 0x03, 0x04, 0x42, 0x80, 0x81, 0x82, 0xFF])
        return self.packet(operation, self.rng.getrandbits(8))


class Run:
    def __init__(self, slots):
        model = SsbicModel(eq_taps=EQ_TAPS)
        self.outputs = []
        self.accumulators = []
        self.taps = []
        for rst_n, valid, kind, data in slots:
            out = model.cycle(rst_n, valid, kind, data)
            if out.known:
                self.outputs.append((True, int(out.valid), int(out.type), int(out.data)))
            else:
                self.outputs.append((False, 0, 0, 0))
            if model.accumulators is None:
                self.accumulators.append(None)
                self.taps.append(None)
                continue
            self.accumulators.append([(signed16(real), signed16(imaginary))
                                      for real, imaginary in model.accumulators])
            self.taps.append([(signed8(real), signed8(imaginary)) for real, imaginary in model.tile_taps])

    def soft_words(self, first, last):
        result = []
        for known, valid, kind, data in self.outputs[first:last]:
            if known and valid and not kind:
                result.append(unpack_word(data))
        return result

    def answer(self, slot):
        known, valid, kind, data = self.outputs[slot + LATENCY]
        if not (known and valid and kind and data & 0xFF == OP_READ):
            raise AssertionError(f"no read answer for the packet in slot {slot}")
        return (data >> 8) & 0xFF, (data >> 16) & 0xFFFF


def mean_error(words):
    total = 0
    count = 0
    for samples in words:
        for real, imaginary in samples:
            total += abs(real - 32 * level(real)) + abs(imaginary - 32 * level(imaginary))
            count += 2
    return total / max(count, 1)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def first_difference(left, right, start=0):
    for index in range(start, min(len(left), len(right))):
        if left[index] != right[index]:
            return index
    return None


# A write must change the output of the first data word that uses it. The word before may change
# only in the last reach positions, whose windows take samples from the first user.
def check_first_user(case, slot, first_word, reach, what):
    probe = list(case.slots[:first_word + LATENCY + 40])
    baseline = list(probe)
    rst_n, valid, kind, data = probe[slot]
    baseline[slot] = (rst_n, valid, kind, data & ~0xFF)
    changed = Run(probe).outputs
    reference = Run(baseline).outputs
    index = first_difference(changed, reference)
    user = first_word + LATENCY
    expect(index is not None and index >= user - 1,
           f"{case.name}: {what} written in slot {slot} changes output slot {index}, before {user}")
    before = unpack_word(changed[user - 1][3])
    before_reference = unpack_word(reference[user - 1][3])
    reached = [p for p in range(16) if before[p] != before_reference[p]]
    expect(all(p >= 16 - reach for p in reached),
           f"{case.name}: {what} written in slot {slot} changes positions {reached} of output slot {user - 1}")
    expect(changed[user] != reference[user],
           f"{case.name}: {what} written in slot {slot} leaves output slot {user} as it was")


def check_accumulator_timing(case, slot, first_cycle, what):
    probe = list(case.slots[:first_cycle + 20])
    baseline = list(probe)
    rst_n, valid, kind, data = probe[slot]
    baseline[slot] = (rst_n, valid, kind, data & ~0xFF)
    index = first_difference(Run(probe).accumulators, Run(baseline).accumulators)
    expect(index == first_cycle,
           f"{case.name}: {what} written in slot {slot} first changes the accumulators in cycle {index},"
           f" expected {first_cycle}")


def power_up(case, cycles=2):
    for _ in range(cycles):
        case.cycle(1, 1, 0, case.rng.getrandbits(256))


def start(case, low_cycles=3):
    power_up(case)
    case.reset(low_cycles)
    case.gap(7, noisy=False)


def drain(case, count=LATENCY + 8):
    case.gap(count, noisy=False)


def beat_taps(rng, scale):
    return [(rng.randint(-scale, scale) // (3 - abs(j - 2)), rng.randint(-scale, scale) // (3 - abs(j - 2)))
            for j in range(5)]


# cases

def workload():
    case = Case("workload", 101)
    taps = [(6, -4), (-18, 10), (70, -36), (22, 14), (-8, 5)]
    channel = Channel(case.rng, taps, noise=2)
    start(case)
    case.write(STEP, 1)
    case.gap(6, noisy=False)

    # marker: an irregular pattern of data words ahead of the stream
    for present in (1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 1, 1):
        if present:
            case.words(channel.words(1))
        else:
            case.gap(noisy=False)
    case.gap(9, noisy=False)
    stream = case.words(channel.words(3560))
    drain(case)

    run = Run(case.slots)
    early = mean_error(run.soft_words(stream + LATENCY, stream + LATENCY + 200))
    late = mean_error(run.soft_words(stream + LATENCY + 3300, stream + LATENCY + 3560))
    print(f"  workload: mean error {early:.2f} at the start, {late:.2f} at the end")
    expect(late < early, "workload: the error does not fall")
    return case, run


def configuration():
    case = Case("configuration", 202)
    rng = case.rng
    channel = Channel(rng, [(4, 2), (-12, 9), (44, -30), (15, 11), (-5, 3)])
    start(case)

    # every address at its reset value, back to back
    for address in range(256):
        case.read(address)
    case.words(channel.words(20))

    # every address written, each tile address before its aliases in bits 7 and 6
    rank = list(range(64))
    rng.shuffle(rank)
    addresses = sorted(range(256), key=lambda address: (rank[address & 0x3F], address >> 6))
    for address in addresses:
        if address == CONTROL:
            case.write(address, 0xFFFC | rng.getrandbits(1))
        elif address == STEP:
            case.write(address, 0xFFF0 | rng.randint(2, 6))
        elif ACCUMULATOR <= address < ACCUMULATOR + 10:
            case.write(address, rng.randint(-9000, 9000))
        elif address < PULSE + 5:
            case.write(address, pack_complex(rng.randint(-40, 90), rng.randint(-40, 40)))
        else:
            case.write(address, rng.getrandbits(16))
    case.words(channel.words(60))
    for address in range(256):
        case.read(address)
    case.words(channel.words(10))

    # default settings again
    for i in range(EQ_TAPS):
        case.write(EQ1 + i, 0x4000 if i == CENTER else 0)
        case.write(EQ2 + i, 0x4000 if i == CENTER else 0)
    for j in range(5):
        case.write(PULSE + j, 0x40 if j == 2 else 0)
    case.write(CONTROL, 0)
    case.write(OFFSET, 160)
    for j, tap in enumerate([(4, 2), (-12, 9), (44, -30), (15, 11), (-5, 3)]):
        real, imaginary = accumulator_value(tap)
        case.write(ACCUMULATOR + 2 * j, real)
        case.write(ACCUMULATOR + 2 * j + 1, imaginary)
    case.write(STEP, 0)

    # accumulators read while adapting
    for index in range(40):
        case.words(channel.words(4))
        case.read(ACCUMULATOR + index % 10)
    case.words(channel.words(40))

    # read, write and update on one accumulator in one cycle
    meetings = []
    for target in (ACCUMULATOR + 4, ACCUMULATOR + 7):
        other = ACCUMULATOR + 9 if target != ACCUMULATOR + 9 else ACCUMULATOR
        case.read(target)
        slot = case.write(target, 0x1234 if target % 2 == 0 else 0xE987)
        case.read(target)
        case.read(other)
        case.words(channel.words(40))
        meetings.append((slot, target, other))

    # writes landing while data flows, each far enough from the next to be seen alone
    probes = []
    case.words(channel.words(30))
    after = EQ_TAPS - 1 - CENTER
    for address, value, first_word_offset, reach in (
            (EQ1 + CENTER, pack_complex(48, 12), 2, 4 + after),
            (PULSE + 2, 0x30, -4, 2 + after),
            (PULSE + 1, 0xF0, -4, 2 + after),
            (OFFSET, 96, -7, 2 + after),
            (CONTROL, 2, -7, 2 + after),
            (CONTROL, 0, -7, 2 + after),
            (EQ2 + CENTER, pack_complex(52, -10), -16, 0),
            (ACCUMULATOR + 4, 0x6000, -9, after),
            (EQ1 + CENTER, 0x4000, 2, 4 + after),
            (EQ2 + CENTER, 0x4000, -16, 0),
            (PULSE + 2, 0x40, -4, 2 + after),
            (PULSE + 1, 0, -4, 2 + after)):
        slot = case.write(address, value)
        probes.append((slot, address, slot + first_word_offset, reach))
        case.words(channel.words(30))
    for address, value in ((STEP, 2), (CONTROL, 1), (CONTROL, 0)):
        slot = case.write(address, value)
        probes.append((slot, address, None, 0))
        case.words(channel.words(30))

    # a write followed at once by a read of the same register
    for address in (EQ1, EQ2 + EQ_TAPS - 1, PULSE + 4, STEP, CONTROL, OFFSET, ACCUMULATOR + 3):
        value = rng.getrandbits(16) & (0x0001 if address == CONTROL else 0xFFFF)
        case.write(address, value)
        case.read(address)
    case.words(channel.words(20))
    drain(case)

    run = Run(case.slots)
    for slot, target, other in meetings:
        index = (target - ACCUMULATOR) // 2
        part = (target - ACCUMULATOR) % 2
        landing = slot + 4
        written = signed16(0x1234 if target % 2 == 0 else 0xE987)
        expect(run.accumulators[landing][index][part] == written,
               f"configuration: accumulator write of slot {slot} not held in cycle {landing}")

        # without the write, the same cycle must update the accumulator
        baseline = list(case.slots[:landing + 2])
        rst_n, valid, kind, data = baseline[slot]
        baseline[slot] = (rst_n, valid, kind, data & ~0xFF)
        updated = Run(baseline).accumulators
        expect(updated[landing][index][part] != updated[landing - 1][index][part],
               f"configuration: no adaptation update in cycle {landing} to meet the write of slot {slot}")
        expect(run.answer(slot - 1)[0] == target and run.answer(slot + 1)[0] == target
               and run.answer(slot + 2)[0] == other,
               "configuration: read answers around the meeting are missing")
    for slot, address, first_word, reach in probes:
        if first_word is not None:
            check_first_user(case, slot, first_word, reach, f"register 0x{address:02x}")
        else:
            check_accumulator_timing(case, slot, slot - 26 + 31, f"register 0x{address:02x}")
    return case, run


def gaps():
    case = Case("gaps", 303)
    rng = case.rng
    start(case)

    # settings that reach across positions
    case.write(EQ1 + 0, pack_complex(-9, 5))
    case.write(EQ1 + EQ_TAPS - 1, pack_complex(11, -7))
    case.write(EQ2 + 0, pack_complex(7, 3))
    case.write(EQ2 + EQ_TAPS - 1, pack_complex(-6, 8))
    for j, tap in enumerate((9, -21, 64, -17, 6)):
        case.write(PULSE + j, tap & 0xFF)
    for j, (real, imaginary) in enumerate([(12, -8), (-30, 21), (70, 40), (25, -19), (-10, 7)]):
        real_value, imaginary_value = accumulator_value((real, imaginary))
        case.write(ACCUMULATOR + 2 * j, real_value)
        case.write(ACCUMULATOR + 2 * j + 1, imaginary_value)
    case.write(STEP, 3)

    def edge_words(count):
        words = []
        for _ in range(count):
            samples = [(rng.randint(-110, 110), rng.randint(-110, 110)) for _ in range(16)]
            for position in (0, 1, 14, 15):
                samples[position] = (rng.choice((-128, -97, 95, 127)), rng.choice((-128, -33, 31, 127)))
            words.append(samples)
        return words

    case.words(edge_words(8))

    # single slots between data words
    for kind in ("gap", "quiet", "write", "read", "noop", "typed", "typed_write") * 6:
        if kind == "gap":
            case.gap()
        elif kind == "quiet":
            case.gap(noisy=False)
        elif kind == "write":
            case.write(PULSE + 3, rng.choice((-17, -25, -9)) & 0xFF)
        elif kind == "read":
            case.read(rng.choice(MAPPED + UNMAPPED[:8]))
        elif kind == "noop":
            case.noop()
        elif kind == "typed":
            case.cycle(1, 0, 1, rng.getrandbits(256))
        else:
            # a write packet with in_valid low must not write
            case.cycle(1, 0, 1, OP_WRITE | (EQ1 + CENTER) << 8 | 0x7F7F << 16 | rng.getrandbits(224) << 32)
        case.words(edge_words(rng.randint(1, 3)))

    # gaps and packets on either side of one data word
    for before, after in ((1, 1), (2, 1), (1, 2), (3, 3)):
        for _ in range(before):
            case.noop()
        case.words(edge_words(1))
        for _ in range(after):
            case.gap()
        case.words(edge_words(2))
    case.read(EQ1 + CENTER)
    case.read(PULSE + 3)

    # random patterns
    for density in (0.8, 0.5, 0.2, 0.95):
        for _ in range(200):
            draw = rng.random()
            if draw < density:
                case.words(edge_words(1))
            elif draw < density + (1 - density) * 0.5:
                case.gap()
            elif draw < density + (1 - density) * 0.7:
                case.noop()
            elif draw < density + (1 - density) * 0.85:
                case.read(rng.choice(MAPPED))
            else:
                case.cycle(1, 0, 1, rng.getrandbits(256))
    case.read(EQ1 + CENTER)
    drain(case)

    run = Run(case.slots)
    return case, run


def saturation():
    case = Case("saturation", 404)
    rng = case.rng
    start(case)

    def full_scale(count):
        words = []
        for _ in range(count):
            words.append([(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(16)])
        return words

    # full-scale inputs with the reset settings
    case.words(full_scale(40))
    case.words([[(127, 127)] * 16] * 4 + [[(-128, -128)] * 16] * 4 + [[(127, -128)] * 16] * 4)
    case.gap()

    # every requantization driven to its limits
    for i in range(EQ_TAPS):
        case.write(EQ1 + i, pack_complex(127, -128 if i % 2 else 127))
        case.write(EQ2 + i, pack_complex(-128, 127 if i % 2 else -128))
    for j, tap in enumerate((127, -128, 127, -128, 127)):
        case.write(PULSE + j, tap & 0xFF)
    for j in range(5):
        case.write(ACCUMULATOR + 2 * j, 0x7FF0 if j % 2 == 0 else 0x800F)
        case.write(ACCUMULATOR + 2 * j + 1, 0x800F if j % 2 == 0 else 0x7FF0)
    case.write(STEP, 0)
    case.words(full_scale(120))
    case.random_words(60)

    # large beat offset drives the beat term to its negative limit
    case.write(OFFSET, 0x3FF)
    case.words(full_scale(60))
    case.random_words(40, -20, 20)
    case.write(OFFSET, 0)
    case.write(CONTROL, 2)
    case.words(full_scale(60))

    # accumulators pushed against both limits
    for j in range(5):
        case.write(ACCUMULATOR + 2 * j, 0x8000 if j % 2 == 0 else 0x7FFF)
        case.write(ACCUMULATOR + 2 * j + 1, 0x7FFF if j % 2 == 0 else 0x8000)
    case.random_words(120)
    for address in range(ACCUMULATOR, ACCUMULATOR + 10):
        case.read(address)
    case.words(full_scale(40))
    drain(case)

    run = Run(case.slots)
    values = {part for cycle in run.accumulators if cycle for pair in cycle for part in pair}
    expect(32767 in values and -32768 in values, "saturation: the accumulators never reach their limits")
    taps = {part for cycle in run.taps if cycle for pair in cycle for part in pair}
    expect(127 in taps and -128 in taps, "saturation: the model taps never reach their limits")
    samples = {part for samples in run.soft_words(0, len(case)) for pair in samples for part in pair}
    expect(127 in samples and -128 in samples, "saturation: the soft output never saturates")
    return case, run


def adaptation():
    case = Case("adaptation", 505)
    taps = [(5, -3), (-20, 12), (64, -30), (24, 16), (-9, 4)]
    channel = Channel(case.rng, taps, noise=2)
    start(case)

    case.write(STEP, 0)
    first = case.words(channel.words(800))
    case.write(CONTROL, 1)
    frozen = case.words(channel.words(200))
    case.write(CONTROL, 0)
    case.write(STEP, 6)
    case.words(channel.words(250))
    case.write(STEP, 3)
    case.words(channel.words(60))
    case.write(STEP, 15)
    still = case.words(channel.words(120))
    for address in range(ACCUMULATOR, ACCUMULATOR + 10):
        case.write(address, 0)
    case.write(STEP, 1)
    again = case.words(channel.words(500))
    for address in range(ACCUMULATOR, ACCUMULATOR + 10):
        case.read(address)
    drain(case)

    run = Run(case.slots)
    early = mean_error(run.soft_words(first + LATENCY, first + LATENCY + 100))
    late = mean_error(run.soft_words(first + LATENCY + 700, first + LATENCY + 800))
    restart = mean_error(run.soft_words(again + LATENCY + 400, again + LATENCY + 500))
    converged = run.taps[first + 800]
    print(f"  adaptation: mean error {early:.2f} from zero taps, {late:.2f} after 700 words,"
          f" {restart:.2f} after the restart; taps {converged}")
    expect(late < 0.5 * early, "adaptation: the error does not fall from zero taps")
    expect(restart < 0.7 * early, "adaptation: the error does not fall after the restart")
    expect(all(abs(a - b) <= 4 for tap, target in zip(converged, taps) for a, b in zip(tap, target)),
           "adaptation: the model taps do not reach the channel")
    held = run.accumulators[frozen + 40:frozen + 200]
    expect(all(cycle == held[0] for cycle in held), "adaptation: the accumulators move while frozen")
    expect(held[0] != run.accumulators[first + 100], "adaptation: the accumulators never moved")
    quiet = run.accumulators[still + 40:still + 120]
    expect(all(cycle == quiet[0] for cycle in quiet), "adaptation: step 15 still moves the accumulators")
    return case, run


def reset():
    case = Case("reset", 606)
    rng = case.rng
    channel = Channel(rng, [(3, 1), (-14, 8), (50, -26), (17, 12), (-6, 3)])

    # reset alone, from whatever state the block powers up in
    power_up(case, 4)
    case.reset(5)
    case.gap(40, noisy=False)
    case.read(STEP)
    case.read(EQ1 + CENTER)
    case.gap(10, noisy=False)

    # non-default settings with adaptation running, then reset in mid-traffic
    case.write(EQ1 + CENTER, pack_complex(56, 6))
    case.write(EQ2 + 0, pack_complex(5, -5))
    case.write(PULSE + 2, 0x38)
    case.write(PULSE + 1, 0xF8)
    case.write(CONTROL, 2)
    case.write(OFFSET, 120)
    case.write(STEP, 1)
    case.write(ACCUMULATOR + 4, 0x3000)
    case.words(channel.words(120))
    case.read(ACCUMULATOR + 4)
    case.words(channel.words(10))
    case.reset(4, busy=True)

    # words presented before the block accepts again are dropped
    case.words(channel.words(6))
    first_word = case.words(channel.words(60))
    for address in MAPPED:
        case.read(address)
    case.words(channel.words(30))

    # minimum length, with a packet in the first accepted slot
    case.read(PULSE + 2)
    case.words(channel.words(8))
    case.reset(2, busy=True)
    for _ in range(2):
        case.write(EQ1 + CENTER, 0x7F00)
        case.words(channel.words(1))
    case.write(EQ1 + CENTER, 0x7F00)
    dropped_packet = case.read(OFFSET)
    first_packet = case.read(OFFSET)
    case.write(OFFSET, 300)
    case.write(EQ2 + CENTER, pack_complex(48, 0))
    case.words(channel.words(50))
    case.read(EQ2 + CENTER)
    case.read(EQ1 + CENTER)
    case.read(OFFSET)
    case.words(channel.words(20))

    # long reset with traffic at the pins
    case.reset(150, busy=True)
    for _ in range(6):
        case.write(STEP, 0)
    long_word = case.words(channel.words(40))
    case.read(STEP)
    case.words(channel.words(20))

    # resets back to back
    case.reset(2, busy=True)
    case.words(channel.words(3))
    case.reset(2, busy=True)
    case.words(channel.words(1))
    case.reset(3, busy=True)
    case.words(channel.words(6))
    answer = case.read(CONTROL)
    case.words(channel.words(40))

    # minimum length straight after a reset ends
    case.reset(2, busy=True)
    case.words(channel.words(6))
    last_word = case.words(channel.words(30))

    # A reset that the synchronizer samples at one edge only acts while the
    # word with the largest error is in the tiles' gradient output registers,
    # and every accumulator must still read zero.
    for address in range(ACCUMULATOR, ACCUMULATOR + 10):
        case.write(address, 0)
    case.write(CONTROL, 1)
    case.words(channel.words(10))

    # frozen at zero taps, a sample on the slicer threshold gives the error -32
    threshold_word = [(-64, -64)] * 16
    single_word = case.words([threshold_word])
    case.gap(GRADIENT_STAGE - RESET_LATENCY - 1, noisy=False)
    single_reset = case.cycle(0, 0, 0, 0)
    expect(single_reset + RESET_LATENCY == single_word + GRADIENT_STAGE,
           "reset: the single-sample reset misses the gradient stage")
    case.words(channel.words(RESET_LATENCY))
    single_first = case.words(channel.words(1))
    single_reads = [case.read(address) for address in range(ACCUMULATOR, ACCUMULATOR + 10)]
    case.words(channel.words(20))

    # The same in mid-traffic, with the pins busy in the low cycle. The word
    # behind is in the tiles' soft output registers when the reset acts, so
    # the output collection register, which has no reset, still loads it. Its
    # slot must leave as zeros.
    case.words(channel.words(30))
    case.words([threshold_word])
    collected_word = case.words(channel.words(GRADIENT_STAGE - RESET_LATENCY - 1))
    busy_reset = len(case)
    case.reset(1, busy=True)
    expect(busy_reset + RESET_LATENCY == collected_word + SOFT_STAGE,
           "reset: the busy single-sample reset misses the soft output stage")
    case.words(channel.words(RESET_LATENCY))
    single_busy = case.words(channel.words(20))
    for address in range(ACCUMULATOR, ACCUMULATOR + 10):
        case.read(address)
    drain(case)

    run = Run(case.slots)
    unreset = Run(case.slots[:single_reset] + [(1, 0, 0, 0)] * (LATENCY + 2))
    soft = unpack_word(unreset.outputs[single_word + LATENCY][3])
    expect(all(part - 32 * level(part) == -32 for sample in soft for part in sample),
           "reset: the word ahead of the single-sample reset does not carry the largest error")
    unreset_busy = Run(case.slots[:busy_reset] + [(1, 0, 0, 0)] * (LATENCY + 2))
    _, valid, kind, data = unreset_busy.outputs[collected_word + LATENCY]
    expect(valid and not kind and data,
           "reset: the word in the soft output registers at the busy single-sample reset has no soft output")
    expect(run.outputs[collected_word + LATENCY] == (True, 0, 0, 0),
           "reset: the word in the soft output registers at the busy single-sample reset comes out")
    expect(all(run.answer(slot)[1] == 0 for slot in single_reads),
           "reset: an accumulator is not zero after the single-sample reset")
    for slot in (first_word, long_word, last_word, single_first, single_busy):
        known, valid, kind, _ = run.outputs[slot + LATENCY]
        expect(known and valid and not kind, f"reset: the first accepted word of slot {slot} does not come out")
        expect(not run.outputs[slot + LATENCY - 1][2] and not run.outputs[slot + LATENCY - 1][1],
               f"reset: the word before slot {slot} comes out")
    expect(run.answer(first_packet)[0] == OFFSET and run.answer(answer)[0] == CONTROL,
           "reset: read answers after reset are missing")
    expect(not run.outputs[dropped_packet + LATENCY][1], "reset: a read during reset is answered")
    return case, run


def carrier():
    case = Case("carrier", 707)
    taps = [(-4, 6), (15, -18), (-52, 40), (-20, -9), (7, -6)]
    channel = Channel(case.rng, taps, offset=160, reverse=True)
    start(case)

    case.write(CONTROL, 2)
    case.write(STEP, 2)
    case.words(channel.words(300))
    for offset in (100, 260, 0, 0x3FF, 160):
        case.write(OFFSET, offset | (case.rng.getrandbits(6) << 10))
        case.words(channel.words(40))
        case.read(OFFSET)
        case.read(ACCUMULATOR + 5)

    # the direction changes while the channel does not
    case.write(CONTROL, 0)
    case.words(channel.words(150))
    case.write(CONTROL, 2)
    case.words(channel.words(100))
    drain(case)

    run = Run(case.slots)
    return case, run


def random_taps():
    case = Case("random_taps", 808)
    rng = case.rng
    start(case)

    for round_index in range(5):
        for i in range(EQ_TAPS):
            center = 64 if i == CENTER else 0
            case.write(EQ1 + i, pack_complex(center + rng.randint(-40, 40), rng.randint(-40, 40)))
            case.write(EQ2 + i, pack_complex(center + rng.randint(-40, 40), rng.randint(-40, 40)))
        for j in range(5):
            case.write(PULSE + j, rng.randint(-128, 127) & 0xFF)
        for address in range(ACCUMULATOR, ACCUMULATOR + 10):
            case.write(address, rng.getrandbits(16))
        case.write(STEP, rng.randint(0, 15))
        case.write(CONTROL, rng.getrandbits(2))
        case.write(OFFSET, rng.getrandbits(10))
        channel = Channel(rng, beat_taps(rng, 60), pulse=(0, 0, 64, 0, 0), reverse=bool(round_index % 2))
        case.words(channel.words(100))
        case.random_words(20)
        for address in MAPPED:
            case.read(address)
    drain(case)

    run = Run(case.slots)
    return case, run


def write_case(case, run):
    expect(len(case) <= DEPTH, f"{case.name}: {len(case)} cycles, more than {DEPTH}")
    header = f"// generated by tests/make_cases.py, case {case.name}, EQ_TAPS {EQ_TAPS}\n"
    stimulus = [header]
    expected = [header]
    for (rst_n, valid, kind, data), (known, out_valid, out_type, out_data) in zip(case.slots, run.outputs):
        word = 1 << 263 | rst_n << 258 | valid << 257 | kind << 256 | data
        stimulus.append(f"{word:066x}\n")
        word = 1 << 263 | int(known) << 262 | out_valid << 257 | out_type << 256 | out_data
        expected.append(f"{word:066x}\n")
    (CASES / f"{case.name}.stim").write_text("".join(stimulus))
    (CASES / f"{case.name}.exp").write_text("".join(expected))


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    builders = [workload, configuration, gaps, saturation, adaptation, reset, carrier, random_taps]
    total = 0
    longest = 0
    for builder in builders:
        case, run = builder()
        write_case(case, run)
        compared = sum(1 for output in run.outputs if output[0])
        print(f"{case.name}: {len(case)} cycles, {compared} compared")
        total += len(case)
        longest = max(longest, len(case))
    print(f"total {total} cycles")
    print(f"longest case {longest} cycles")


if __name__ == "__main__":
    main()
