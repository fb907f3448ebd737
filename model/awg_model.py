# ---------------------------------------------------------------
# awg_model.py  bit-exact frame-level model of the awg engine
# ---------------------------------------------------------------

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1

OKAY = 0
SLVERR = 2

# ---------------------------------------------------------------
# Register map
# ---------------------------------------------------------------
REG_ID = 0x0000
REG_CONFIG = 0x0004
REG_IRQ_STATUS = 0x0008
REG_IRQ_ENABLE = 0x000C
REG_EARLY_COUNT = 0x0010
REG_SKIP_COUNT = 0x0014
REG_CAL_SELECT = 0x0018
REG_QUEUE_STATUS = 0x001C
REG_QUEUE_COMMIT = 0x0020
REG_PUSH_START_LO = 0x0024
REG_PUSH = 0x0028
REG_ZONE_STATUS = 0x002C

ID_VALUE = 0x41574701

DESC_BASE = 0x1000
SEG_BASE = 0x4000
CAL_BASE = 0x8000

IRQ_EARLY = 1
IRQ_SKIP = 2

ZONES = 4
ENTRIES = 4
ELECTRODES = 32
SETS = 8


def cal_macros(modes):
    return (modes + 1) // 2


def config_value(modes):
    return modes | (cal_macros(modes) << 4) | (32 << 8) | (4 << 16)


# ---------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rne_shift16(value):
    """Round value / 2^16 to nearest, ties to even."""
    quotient = value >> 16
    remainder = value - (quotient << 16)
    if remainder > 0x8000 or (remainder == 0x8000 and (quotient & 1)):
        quotient += 1
    return quotient


def horner_steps(c3, c2, c1, c0, t):
    """Accumulator after each Horner step, as a list of four values."""
    if not 0 <= t <= MASK16:
        raise ValueError("local time out of range")
    acc = c3
    trace = [acc]
    for coefficient in (c2, c1, c0):
        acc = rne_shift16(acc * t) + coefficient
        if not -(1 << 19) <= acc < (1 << 19):
            raise AssertionError("Horner accumulator overflows 20 bits")
        trace.append(acc)
    return trace


def horner(c3, c2, c1, c0, t):
    """Mode value: Horner in 0.16 local time, saturated to 16 bits."""
    return saturate(horner_steps(c3, c2, c1, c0, t)[-1])


def round_away(total):
    """total / 2^14 rounded to nearest, ties away from zero."""
    if total >= 0:
        return (total + 0x2000) >> 14
    return -((-total + 0x2000) >> 14)


def calibrate(coefficients, values):
    """Offset-binary DAC code of one electrode."""
    total = 0
    for k, v in zip(coefficients, values):
        total += k * v
    if not -(1 << 33) <= total < (1 << 33):
        raise AssertionError("calibration sum overflows 34 bits")
    y = saturate(round_away(total))
    return (y + 0x8000) & MASK16


def is_due(timestamp, start):
    return ((timestamp - start) & MASK48) >> 47 == 0


def is_later(entry_a, entry_b):
    """Entry A is later than entry B; equal starts go by push order."""
    difference = (entry_a.start - entry_b.start) & MASK48
    if difference == 0:
        return entry_a.order > entry_b.order
    return difference >> 47 == 0


def merge_lanes(old, new, strobe):
    if strobe == 0xF:
        return new & MASK32
    if old is None:
        return None
    result = old
    for lane in range(4):
        if strobe >> lane & 1:
            mask = 0xFF << (8 * lane)
            result = (result & ~mask) | (new & mask)
    return result & MASK32


def known(value, what):
    """Memory words start unknown in a bench run, so reading one first fails."""
    if value is None:
        raise ValueError("%s is read before it is written" % what)
    return value


# ---------------------------------------------------------------
# State
# ---------------------------------------------------------------
class Entry:
    def __init__(self, start, primitive, order):
        self.start = start
        self.primitive = primitive
        self.order = order
        self.committed = False

    def __repr__(self):
        flag = "c" if self.committed else "u"
        return "Entry(%#x, %d, #%d, %s)" % (self.start, self.primitive,
                                           self.order, flag)


class Zone:
    def __init__(self):
        self.loaded = False
        self.ended = False
        self.base = 0
        self.count = 1
        self.step = 0
        self.segment = 0
        self.time = 0

    def load(self, descriptor):
        self.base = descriptor & 0x3FF
        count = (descriptor >> 10) & 0x3F
        self.count = 64 if count == 0 else count
        self.step = (descriptor >> 16) & MASK16
        self.segment = 0
        self.time = 0
        self.loaded = True
        self.ended = False

    def advance(self):
        if not self.loaded or self.ended:
            return
        total = self.time + self.step
        if total < 0x10000:
            self.time = total
        elif self.segment < self.count - 1:
            self.segment += 1
            self.time = total - 0x10000
        else:
            self.ended = True
            self.time = MASK16


class Frame:
    """Steps of one accepted frame, filled in as they happen."""

    def __init__(self, number, timestamp):
        self.number = number
        self.timestamp = timestamp
        self.due = [[] for _ in range(ZONES)]
        self.splice = [None] * ZONES
        self.descriptor = [None] * ZONES
        self.coefficients = [[None] * 8 for _ in range(ZONES)]
        self.loaded = [False] * ZONES
        self.times = [0] * ZONES
        self.set = None
        self.skipped = 0
        self.codes = None


class Engine:
    def __init__(self, modes=6):
        if not 4 <= modes <= 7:
            raise ValueError("MODES must be 4 to 7")
        self.modes = modes
        self.cal_macros = cal_macros(modes)
        self.segment_low = [0] * 1024
        self.segment_high = [0] * 1024
        self.descriptors = [0] * 256
        self.cal = [[0] * 256 for _ in range(self.cal_macros)]
        self.pending = None
        self.frames = 0
        self.reset_axi()
        self.reset_core()

    # -----------------------------------------------------------
    # Resets
    # -----------------------------------------------------------
    def reset_core(self):
        self.queues = [[] for _ in range(ZONES)]
        self.order = 0
        self.zones = [Zone() for _ in range(ZONES)]
        self.early_count = 0
        self.skip_count = 0
        self.active = 0
        self.last_edge = None

    def reset_axi(self):
        self.irq_status = 0
        self.irq_enable = 0
        self.push_start_low = 0
        self.pending = None

    # -----------------------------------------------------------
    # Strobes and frame steps
    # -----------------------------------------------------------
    def strobe(self, edge, timestamp):
        """A strobe sampled at edge; returns a Frame, or None if dropped."""
        if self.last_edge is not None and edge - self.last_edge < 32:
            self.early_count = (self.early_count + 1) & MASK16
            self.irq_status |= IRQ_EARLY
            return None
        self.last_edge = edge
        frame = Frame(self.frames, timestamp & MASK48)
        self.frames += 1
        return frame

    def compare(self, frame):
        for zone in range(ZONES):
            frame.due[zone] = [entry for entry in self.queues[zone]
                               if entry.committed
                               and is_due(frame.timestamp, entry.start)]

    def pop(self, frame):
        for zone in range(ZONES):
            due = frame.due[zone]
            if not due:
                continue
            latest = [a for a in due
                      if all(a is b or is_later(a, b) for b in due)]
            if len(latest) != 1:
                raise AssertionError("no single latest entry in zone %d" % zone)
            frame.splice[zone] = latest[0]
            frame.skipped += len(due) - 1
            self.queues[zone] = [e for e in self.queues[zone] if e not in due]
        if frame.skipped:
            self.skip_count = (self.skip_count + frame.skipped) & MASK16
            self.irq_status |= IRQ_SKIP

    def read_descriptor(self, frame, zone):
        if frame.splice[zone] is not None:
            primitive = frame.splice[zone].primitive
            frame.descriptor[zone] = known(self.descriptors[primitive],
                                           "descriptor %d" % primitive)

    def update_zone(self, frame, zone):
        state = self.zones[zone]
        if frame.descriptor[zone] is not None:
            state.load(frame.descriptor[zone])
        else:
            state.advance()
        frame.loaded[zone] = state.loaded
        frame.times[zone] = state.time

    def segment_address(self, zone, mode):
        state = self.zones[zone]
        return (state.base + state.segment * self.modes + mode) % 1024

    def read_segment(self, frame, zone, mode):
        if not self.zones[zone].loaded:
            return
        address = self.segment_address(zone, mode)
        low = known(self.segment_low[address], "segment %d low" % address)
        high = known(self.segment_high[address], "segment %d high" % address)
        frame.coefficients[zone][mode] = (signed(high >> 16, 16),
                                          signed(high, 16),
                                          signed(low >> 16, 16),
                                          signed(low, 16))

    def switch_set(self, frame):
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        frame.set = self.active

    def cal_coefficient(self, cal_set, electrode, mode):
        word = known(self.cal[mode // 2][cal_set * 32 + electrode],
                     "calibration set %d electrode %d" % (cal_set, electrode))
        return signed(word >> (16 * (mode % 2)), 16)

    def finish(self, frame):
        codes = []
        for electrode in range(ELECTRODES):
            zone = electrode // 8
            if not frame.loaded[zone]:
                codes.append(0x8000)
                continue
            values = [horner(*frame.coefficients[zone][m], frame.times[zone])
                      for m in range(self.modes)]
            coefficients = [self.cal_coefficient(frame.set, electrode, m)
                            for m in range(self.modes)]
            codes.append(calibrate(coefficients, values))
        frame.codes = codes
        return codes

    def frame_steps(self, frame):
        """(edge offset, rank, function) of every step of a frame."""
        m = self.modes
        steps = [(0, 1, lambda: self.compare(frame)),
                 (2, 1, lambda: self.pop(frame))]
        for zone in range(ZONES):
            steps.append((2 + zone, 2, lambda z=zone: self.read_descriptor(frame, z)))
            steps.append((4 + zone, 1, lambda z=zone: self.update_zone(frame, z)))
            for mode in range(m):
                steps.append((4 + 8 * zone + mode, 2,
                              lambda z=zone, k=mode: self.read_segment(frame, z, k)))
        steps.append((9 + m, 1, lambda: self.switch_set(frame)))
        steps.append((9 + m + 31, 3, lambda: self.finish(frame)))
        return steps

    def frame(self, timestamp, edge=None):
        """Run one strobe to the end; returns its codes, or None if dropped."""
        if edge is None:
            edge = 0 if self.last_edge is None else self.last_edge + 32
        frame = self.strobe(edge, timestamp)
        if frame is None:
            return None
        for _, _, step in sorted(self.frame_steps(frame), key=lambda s: s[:2]):
            step()
        return frame.codes

    # -----------------------------------------------------------
    # Register views
    # -----------------------------------------------------------
    def queue_status(self):
        value = 0
        for zone in range(ZONES):
            held = len(self.queues[zone])
            committed = sum(1 for e in self.queues[zone] if e.committed)
            value |= (held | committed << 4) << (8 * zone)
        return value

    def zone_status(self):
        value = 0
        for zone in range(ZONES):
            value |= int(self.zones[zone].loaded) << zone
            value |= int(self.zones[zone].ended) << (4 + zone)
        return value

    def cal_select(self):
        """CAL_SELECT read value and the mask of its defined bits."""
        value = self.active
        mask = 0x107
        if self.pending is not None:
            value |= 0x100 | self.pending << 12
            mask |= 0x7000
        return value, mask

    def irq(self):
        return int(self.irq_status & self.irq_enable != 0)

    def decode(self, address):
        """Kind and index of an address, or ('none', 0) outside the map."""
        address &= 0xFFFC
        if address < 0x30:
            return "reg", address
        if DESC_BASE <= address < DESC_BASE + 0x400:
            return "desc", (address - DESC_BASE) >> 2
        if SEG_BASE <= address < SEG_BASE + 0x2000:
            return "seg", (address - SEG_BASE) >> 2
        if CAL_BASE <= address < CAL_BASE + 0x400 * self.cal_macros:
            return "cal", (address - CAL_BASE) >> 2
        return "none", 0

    # -----------------------------------------------------------
    # AXI accesses
    # -----------------------------------------------------------
    def read(self, address):
        """(response, data, mask) of an AXI read."""
        kind, index = self.decode(address)
        if kind == "none":
            return SLVERR, 0, MASK32
        if kind == "desc":
            return OKAY, self.descriptors[index], MASK32
        if kind == "seg":
            words = self.segment_high if index & 1 else self.segment_low
            return OKAY, words[index >> 1], MASK32
        if kind == "cal":
            return OKAY, self.cal[index >> 8][index & 0xFF], MASK32
        if index == REG_ID:
            return OKAY, ID_VALUE, MASK32
        if index == REG_CONFIG:
            return OKAY, config_value(self.modes), 0x00FFFFFF
        if index == REG_IRQ_STATUS:
            return OKAY, self.irq_status, 0x3
        if index == REG_IRQ_ENABLE:
            return OKAY, self.irq_enable, 0x3
        if index == REG_EARLY_COUNT:
            return OKAY, self.early_count, MASK16
        if index == REG_SKIP_COUNT:
            return OKAY, self.skip_count, MASK16
        if index == REG_CAL_SELECT:
            value, mask = self.cal_select()
            return OKAY, value, mask
        if index == REG_QUEUE_STATUS:
            return OKAY, self.queue_status(), 0x77777777
        if index == REG_PUSH_START_LO:
            return OKAY, self.push_start_low, MASK32
        if index == REG_ZONE_STATUS:
            return OKAY, self.zone_status(), 0xFF
        # write-only registers
        return OKAY, 0, MASK32

    def write(self, address, data, strobe=0xF):
        """Response of an AXI write, after applying it."""
        data &= MASK32
        kind, index = self.decode(address)
        if kind == "none":
            return SLVERR
        if kind == "desc":
            self.descriptors[index] = merge_lanes(self.descriptors[index], data, strobe)
            return OKAY
        if kind == "seg":
            words = self.segment_high if index & 1 else self.segment_low
            words[index >> 1] = merge_lanes(words[index >> 1], data, strobe)
            return OKAY
        if kind == "cal":
            cal_set = (index & 0xFF) // 32
            if cal_set == self.active or cal_set == self.pending:
                return SLVERR
            macro = index >> 8
            self.cal[macro][index & 0xFF] = merge_lanes(
                self.cal[macro][index & 0xFF], data, strobe)
            return OKAY
        if index == REG_IRQ_STATUS:
            if strobe & 1:
                self.irq_status &= ~data & 0x3
            return OKAY
        if index == REG_IRQ_ENABLE:
            if strobe & 1:
                self.irq_enable = data & 0x3
            return OKAY
        if index == REG_PUSH_START_LO:
            self.push_start_low = merge_lanes(self.push_start_low, data, strobe)
            return OKAY
        if index in (REG_PUSH, REG_QUEUE_COMMIT, REG_CAL_SELECT) and strobe != 0xF:
            return SLVERR
        if index == REG_CAL_SELECT:
            if self.pending is not None:
                return SLVERR
            self.pending = data & 0x7
            return OKAY
        if index == REG_QUEUE_COMMIT:
            for zone in range(ZONES):
                if data >> zone & 1:
                    for entry in self.queues[zone]:
                        entry.committed = True
            return OKAY
        if index == REG_PUSH:
            zone = (data >> 24) & 0x3
            if len(self.queues[zone]) >= ENTRIES:
                return SLVERR
            start = ((data & MASK16) << 32) | self.push_start_low
            self.order += 1
            self.queues[zone].append(Entry(start, (data >> 16) & 0xFF, self.order))
            return OKAY
        raise ValueError("write to read-only register %#x is not specified" % index)

    # -----------------------------------------------------------
    # Helpers for callers
    # -----------------------------------------------------------
    def core_access(self, address):
        """True when an access is a request to the core domain."""
        kind, index = self.decode(address)
        if kind in ("desc", "seg"):
            return True
        return kind == "reg" and index in (REG_EARLY_COUNT, REG_SKIP_COUNT,
                                           REG_QUEUE_STATUS, REG_QUEUE_COMMIT,
                                           REG_PUSH, REG_ZONE_STATUS)

    def axi_register(self, address):
        kind, index = self.decode(address)
        return kind == "reg" and index in (REG_ID, REG_CONFIG, REG_IRQ_STATUS,
                                           REG_IRQ_ENABLE, REG_PUSH_START_LO)
