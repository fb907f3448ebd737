# ---------------------------------------------------------------
# scenario.py  timed stimulus and expected results for the bench
# ---------------------------------------------------------------
import heapq

import awg_model as m

# ---------------------------------------------------------------
# Bench encodings
# ---------------------------------------------------------------
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT_FRAME = 0x03
OP_WAIT_CYCLES = 0x04
OP_SIGNAL = 0x05
OP_WAIT_RESET = 0x06
OP_CONFIG = 0x07
OP_SWEEP = 0x08
OP_PAIR = 0x09
OP_IRQ_CHECK = 0x0A
OP_IRQ_SYNC = 0x0B
OP_REPEAT = 0x0C

FLAG_OKAY = 0x01
FLAG_SLVERR = 0x02
FLAG_ABORT = 0x04
FLAG_FAST = 0x08
FLAG_MEMORY = 0x10
FLAG_STALL = 0x20
FLAG_PROCEED = 0x40

FRAME_STROBE = 1
FRAME_RESET = 2
FRAME_MODE = 3
FRAME_REPEAT = 4

FRAME_TOKEN = 0x01
FRAME_ACCEPTED = 0x02
FRAME_SUSTAINED = 0x04
FRAME_SKIP = 0x08
FRAME_EARLY = 0x10
FRAME_IGNORED = 0x20

SWEEP_SEGMENT = 0
SWEEP_DESCRIPTOR = 1
SWEEP_PUSH = 2
SWEEP_CORE = 1
SWEEP_AXI = 2
SWEEP_BOTH = 3

# Slack for a change that the AXI domain sees a few cycles after the core
# makes it (set switch, interrupt status), in clk_core cycles.
VIEW_LAG = 8

# Bench response bounds, in clk_axi cycles. The specification bounds the
# clk_axi registers and the core requests; the calibration memory has no
# stated bound, and the bench holds it to MEMORY_BOUND.
FAST_BOUND = 4
MEMORY_BOUND = 8
SLOW_BOUND = 16
RESET_GRACE = 8


class ScenarioError(Exception):
    pass


def odd_ceil(cycle):
    return cycle if cycle & 1 else cycle + 1


class FrameEntry:
    def __init__(self, kind, gap, timestamp=0, token=None, sustained=False,
                 core=0, axi=0):
        self.kind = kind
        self.gap = gap
        self.timestamp = timestamp & m.MASK48
        self.token = token
        self.sustained = sustained
        self.core = core
        self.axi = axi
        self.time = {}
        self.flags = 0


class Command:
    def __init__(self, opcode, address=0, data=0, strobe=0xF, delay=0,
                 either=False, reset_ok=False, abort_ok=False, param=0,
                 frame=0, second=0, note="", must=None, stall=False,
                 proceed=False):
        self.opcode = opcode
        self.address = address & 0xFFFF
        self.data = data & m.MASK32
        self.strobe = strobe
        self.delay = delay
        self.either = either
        self.reset_ok = reset_ok
        self.abort_ok = abort_ok
        self.param = param
        self.frame = frame
        self.second = second
        self.note = note
        self.must = must
        self.stall = stall
        self.proceed = proceed
        self.issue = {}
        self.window = {}
        self.result = {}


class Scenario:
    def __init__(self, name, modes):
        self.name = name
        self.modes = modes
        self.frames = []
        self.commands = []
        self.tokens = 0
        self.order_free = set()
        self.command_loops = []
        self.frame_loops = []
        self.repeating = False

    # -----------------------------------------------------------
    # Frame thread
    # -----------------------------------------------------------
    def strobe(self, timestamp, gap=32, token=None, sustained=False):
        self.frames.append(FrameEntry(FRAME_STROBE, gap, timestamp, token,
                                      sustained))
        return len(self.frames) - 1

    def reset(self, core=0, axi=0, gap=1, token=None):
        self.frames.append(FrameEntry(FRAME_RESET, gap, token=token,
                                      core=core, axi=axi))
        return len(self.frames) - 1

    def test_mode(self, level, gap=1, token=None):
        """test_mode driven to level, with scan_en kept low."""
        self.frames.append(FrameEntry(FRAME_MODE, gap, int(level), token))
        return len(self.frames) - 1

    # -----------------------------------------------------------
    # AXI thread
    # -----------------------------------------------------------
    def write(self, address, data, strobe=0xF, **options):
        self.commands.append(Command(OP_WRITE, address, data, strobe, **options))
        return self.commands[-1]

    def read(self, address, **options):
        self.commands.append(Command(OP_READ, address, **options))
        return self.commands[-1]

    def pair(self, address, data, read_address, **options):
        self.commands.append(Command(OP_PAIR, address, data,
                                     second=read_address, **options))
        return self.commands[-1]

    def wait_frame(self, index, delay=0, exact=True):
        command = Command(OP_WAIT_FRAME, frame=index, param=delay)
        command.exact = exact
        self.commands.append(command)

    def wait_cycles(self, cycles):
        self.commands.append(Command(OP_WAIT_CYCLES, param=cycles))

    def wait_reset(self, index):
        self.commands.append(Command(OP_WAIT_RESET, frame=index))

    def signal(self):
        self.commands.append(Command(OP_SIGNAL, frame=self.tokens))
        self.tokens += 1
        return self.tokens - 1

    def irq_check(self, enabled):
        self.commands.append(Command(OP_IRQ_CHECK, param=int(enabled)))

    def irq_sync(self):
        self.commands.append(Command(OP_IRQ_SYNC))

    def sweep(self, access, reset, address, length, old, new):
        """Directed sweep of a reset over every cycle of one transfer."""
        self.commands.append(Command(OP_SWEEP, address, new, param=length,
                                     frame=access, second=reset, strobe=old))

    def push(self, zone, start, primitive, **options):
        self.write(m.REG_PUSH_START_LO, start & m.MASK32)
        data = (start >> 32) & m.MASK16 | primitive << 16 | zone << 24
        return self.write(m.REG_PUSH, data, **options)

    # -----------------------------------------------------------
    # Repeated bodies
    # -----------------------------------------------------------
    def repeat(self, count, body):
        """body() adds the same commands and frame entries at every call.
        The model plays all count passes, and the files hold one pass that
        the bench repeats."""
        if count < 1:
            raise ScenarioError("%s: repeat count %d" % (self.name, count))
        if self.repeating:
            raise ScenarioError("%s: repeated bodies do not nest" % self.name)
        self.repeating = True
        commands = len(self.commands)
        frames = len(self.frames)
        body()
        command_length = len(self.commands) - commands
        frame_length = len(self.frames) - frames
        for number in range(1, count):
            body()
            if (len(self.commands) != commands + (number + 1) * command_length
                    or len(self.frames) != frames + (number + 1) * frame_length):
                raise ScenarioError("%s: repeated body changes its length" % self.name)
        self.repeating = False
        if command_length:
            self.command_loops.append((commands, command_length, count))
        if frame_length:
            self.frame_loops.append((frames, frame_length, count))

    # -----------------------------------------------------------
    # Timing of both threads
    # -----------------------------------------------------------
    def _resets(self, policy):
        for entry in self.reset_entries:
            if policy in entry.time:
                yield entry

    def _in_axi_reset(self, cycle, policy):
        """Release negedge if cycle lies where the AXI port reset is low."""
        for entry in self._resets(policy):
            if entry.axi:
                start = entry.time[policy] - 1
                end = start + entry.axi
                if start <= cycle < end:
                    return end
        return None

    def _after_reset(self, cycle, policy):
        for entry in self._resets(policy):
            for length in (entry.core, entry.axi):
                if length:
                    end = entry.time[policy] - 1 + length
                    if end <= cycle < end + RESET_GRACE:
                        return True
        return False

    def _core_reset_at(self, cycle, policy):
        for entry in self._resets(policy):
            if entry.core:
                start = entry.time[policy] - 1
                if start <= cycle < start + entry.core + 4:
                    return entry
        return None

    def timing(self, policy, engine):
        self.reset_entries = [e for e in self.frames if e.kind == FRAME_RESET]
        frame_index = 0
        command_index = 0
        previous = 0
        cursor = 1
        token_time = {}
        anchor = None
        while frame_index < len(self.frames) or command_index < len(self.commands):
            progress = False
            while frame_index < len(self.frames):
                entry = self.frames[frame_index]
                if entry.token is not None:
                    if entry.token not in token_time:
                        break
                    time = max(previous + 1, token_time[entry.token] + entry.gap)
                else:
                    time = previous + entry.gap
                entry.time[policy] = max(time, 1)
                previous = entry.time[policy]
                frame_index += 1
                progress = True
            while command_index < len(self.commands):
                command = self.commands[command_index]
                opcode = command.opcode
                if opcode == OP_WAIT_FRAME:
                    if command.frame >= frame_index:
                        break
                    target = self.frames[command.frame].time[policy] + command.param
                    if command.exact and cursor > odd_ceil(target):
                        raise ScenarioError("%s: %s order reaches the wait for frame "
                                            "entry %d at %d, after %d"
                                            % (self.name, policy, command.frame,
                                               cursor, target))
                    cursor = odd_ceil(max(cursor, target))
                    anchor = command.frame
                elif opcode == OP_WAIT_RESET:
                    if command.frame >= frame_index:
                        break
                    entry = self.frames[command.frame]
                    length = max(entry.core, entry.axi)
                    cursor = odd_ceil(max(cursor, entry.time[policy] - 1 + length))
                elif opcode == OP_WAIT_CYCLES:
                    cursor = odd_ceil(cursor + command.param)
                elif opcode == OP_SIGNAL:
                    token_time[command.frame] = cursor
                elif opcode in (OP_IRQ_CHECK, OP_IRQ_SYNC, OP_END):
                    pass
                elif opcode == OP_SWEEP:
                    command.issue[policy] = cursor
                    cursor = odd_ceil(cursor + sweep_cycles(command))
                else:
                    release = self._in_axi_reset(cursor, policy)
                    if release is not None:
                        cursor = odd_ceil(release)
                    issue = cursor
                    command.fast = fast_access(engine, command.address)
                    command.memory = engine.decode(command.address)[0] == "cal"
                    bound = response_bound(command)
                    if opcode == OP_PAIR:
                        bound *= 2
                    span = 2 + 2 * bound + 2 * command.delay
                    if self._after_reset(issue, policy):
                        span += 2 * FAST_BOUND
                    core = self._core_reset_at(issue, policy)
                    low = issue + 1
                    if core is not None and engine.core_access(command.address):
                        release = core.time[policy] + core.core + 3
                        span += release + 1 - issue
                        if stalls(engine, command.address):
                            low = max(low, release)
                    command.issue[policy] = issue
                    command.window[policy] = (low, issue + span)
                    command.anchor = getattr(command, "anchor", {})
                    command.anchor[policy] = anchor
                    if policy == "early":
                        cursor = max(issue + 4, low + 3) + 2 * command.delay
                    else:
                        cursor = issue + span + 2
                    cursor = odd_ceil(cursor)
                command_index += 1
                progress = True
            if not progress:
                raise ScenarioError("%s: threads wait on each other" % self.name)
        self.end_time = max(previous, cursor)

    # -----------------------------------------------------------
    # Events in time order
    # -----------------------------------------------------------
    def run(self, policy, engine):
        """Expected results with every access landing early or late."""
        self.timing(policy, engine)
        events = []
        sequence = [0]

        def post(time, rank, kind, item):
            sequence[0] += 1
            heapq.heappush(events, (time, rank, sequence[0], kind, item))

        accepted_edges = set()
        core_reset = []
        axi_reset = []
        bypass = False
        for index, entry in enumerate(self.frames):
            time = entry.time[policy]
            if entry.kind == FRAME_STROBE:
                post(time, 2, "strobe", index)
            elif entry.kind == FRAME_MODE:
                bypass = bool(entry.timestamp)
            else:
                # The synchronizer takes two edges each way; test_mode
                # bypasses it, so the reset acts from its first edge.
                lag = 0 if bypass else 2
                if entry.core:
                    post(time + lag, 0, "core_on", index)
                    post(time + entry.core + lag, 0, "core_off", index)
                    core_reset.append((time - 1, time + entry.core + 3))
                if entry.axi:
                    post(time + lag, 0, "axi_on", index)
                    axi_reset.append((time - 1, time + entry.axi + 3))
        for index, command in enumerate(self.commands):
            if command.opcode == OP_SWEEP:
                post(command.issue[policy], 1, "sweep", index)
            elif command.opcode in (OP_WRITE, OP_READ, OP_PAIR):
                low, high = command.window[policy]
                landing = low if policy == "early" else high
                post(landing, 1, "op", index)
                if command.opcode == OP_READ and command.either:
                    # a loose read may see any state between its earliest
                    # and latest landing, counted from the frame it waited for
                    if policy == "late":
                        early_anchor = command.anchor.get("early")
                        if early_anchor is not None and early_anchor == command.anchor["late"]:
                            offset = (command.window["early"][0]
                                      - self.frames[early_anchor].time["early"])
                            low = min(low, self.frames[early_anchor].time["late"] + offset)
                    else:
                        command.probes = set()
                    kind, register = engine.decode(command.address)
                    if kind == "reg" and register in (m.REG_IRQ_STATUS, m.REG_CAL_SELECT):
                        low -= VIEW_LAG
                        high += VIEW_LAG
                    for time in range(low, high + 1):
                        post(time, 1, "probe", index)

        results = {"frames": {}, "ops": {}}
        in_core_reset = False
        running = []
        switches = []
        status_events = []
        now = [0]
        original_switch = engine.switch_set

        def switch_set(frame):
            before = (engine.active, engine.pending)
            original_switch(frame)
            if before[1] is not None:
                switches.append((now[0], before[0], engine.active))

        engine.switch_set = switch_set
        while events:
            time, rank, _, kind, item = heapq.heappop(events)
            now[0] = time
            if kind == "core_on":
                engine.reset_core()
                in_core_reset = True
                for frame in running:
                    if not frame.codes:
                        finish_partial(engine, frame)
                running = []
            elif kind == "core_off":
                in_core_reset = False
            elif kind == "axi_on":
                engine.reset_axi()
            elif kind == "strobe":
                entry = self.frames[item]
                if in_core_reset or self._near_core_reset(time, core_reset):
                    if self._near_core_reset(time, core_reset, margin=True):
                        raise ScenarioError("%s: strobe %d at a core reset edge"
                                            % (self.name, item))
                    entry.flags = FRAME_IGNORED
                    results["frames"][item] = None
                    continue
                frame = engine.strobe(time, entry.timestamp)
                if frame is None:
                    entry.flags = FRAME_EARLY
                    results["frames"][item] = None
                    status_events.append(time)
                    continue
                entry.flags = FRAME_ACCEPTED
                if entry.sustained:
                    entry.flags |= FRAME_SUSTAINED
                accepted_edges.add(time)
                frame.entry = item
                running.append(frame)
                results["frames"][item] = frame
                for offset, step_rank, step in engine.frame_steps(frame):
                    post(time + offset, 2 + step_rank, "step", (frame, step))
            elif kind == "step":
                frame, step = item
                if frame in running:
                    step()
                    if frame.codes is not None:
                        running.remove(frame)
                    if frame.skipped and not self.frames[frame.entry].flags & FRAME_SKIP:
                        self.frames[frame.entry].flags |= FRAME_SKIP
                        status_events.append(time)
            elif kind == "sweep":
                # the sweep ends with both resets and a clean write of the
                # final value
                command = self.commands[item]
                engine.reset_core()
                engine.reset_axi()
                if command.frame != SWEEP_PUSH:
                    engine.write(command.address, command.data)
            elif kind == "probe":
                command = self.commands[item]
                response, data, mask = engine.read(command.address)
                command.probes.add((response, data, mask))
            elif kind == "op":
                command = self.commands[item]
                deferred = self._defer(time, command, engine, accepted_edges)
                if deferred is not None:
                    post(deferred, 1, "op", item)
                    continue
                results["ops"][item] = self._apply(command, policy, engine,
                                                   core_reset, axi_reset,
                                                   in_core_reset)
        for frame in running:
            finish_partial(engine, frame)
        self._check_windows(policy, engine, switches, status_events)
        return results

    def _near_core_reset(self, time, core_reset, margin=False):
        for start, end in core_reset:
            edges = (start, start + 4, end - 5, end + 1)
            if margin:
                if edges[0] <= time <= edges[1] or edges[2] <= time <= edges[3]:
                    return True
            elif start <= time <= end:
                return True
        return False

    def _defer(self, time, command, engine, accepted_edges):
        """Pushes and commits wait out edges 1 and 2 of a frame."""
        if command.opcode != OP_WRITE:
            return None
        kind, index = engine.decode(command.address)
        if kind != "reg" or index not in (m.REG_PUSH, m.REG_QUEUE_COMMIT):
            return None
        for offset in (1, 2):
            if time - offset in accepted_edges:
                return time - offset + 3
        return None

    def _apply(self, command, policy, engine, core_reset, axi_reset, in_core_reset):
        low, high = command.window[policy]
        crossed_core = any(low <= start <= high for start, _ in core_reset)
        crossed_axi = any(low <= start <= high for start, _ in axi_reset)
        core = engine.core_access(command.address)
        if crossed_axi and not command.abort_ok:
            raise ScenarioError("%s: access %#x meets an AXI reset"
                                % (self.name, command.address))
        if crossed_core and core and not command.reset_ok:
            raise ScenarioError("%s: access %#x meets a core reset"
                                % (self.name, command.address))
        if crossed_axi and policy == "late":
            return ("abort", None, None)
        if crossed_core and core and policy == "late":
            return (m.SLVERR, None, None)
        if command.opcode == OP_WRITE:
            return (engine.write(command.address, command.data, command.strobe),
                    None, None)
        if command.opcode == OP_READ:
            response, data, mask = engine.read(command.address)
            if data is None:
                raise ScenarioError("%s: read of unwritten word %#x"
                                    % (self.name, command.address))
            return (response, data, mask)
        write_response = engine.write(command.address, command.data, command.strobe)
        response, data, mask = engine.read(command.second)
        if write_response != response:
            raise ScenarioError("%s: paired accesses answer differently" % self.name)
        return (response, data, mask)

    def _check_windows(self, policy, engine, switches, events):
        """Accesses that the AXI domain answers from a state that the core
        changes (set switch, interrupt status) must stay clear of the change,
        because the AXI domain sees it a few cycles late."""
        edges = [entry.time[policy] + 9 + self.modes for entry in self.frames
                 if entry.flags & FRAME_ACCEPTED]
        for command in self.commands:
            if command.opcode not in (OP_WRITE, OP_READ, OP_PAIR) or command.either:
                continue
            low, high = command.window[policy]
            low -= VIEW_LAG
            high += VIEW_LAG
            addresses = [command.address]
            if command.opcode == OP_PAIR:
                addresses.append(command.second)
            for address in addresses:
                kind, index = engine.decode(address)
                hazard = None
                if kind == "reg" and index == m.REG_CAL_SELECT:
                    if command.opcode == OP_READ:
                        hazard = [t for t, _, _ in switches if low <= t <= high]
                    else:
                        hazard = [e for e in edges if low <= e <= high]
                elif kind == "cal" and command.opcode != OP_READ:
                    # only the outgoing set changes from refused to accepted
                    cal_set = (index & 0xFF) // 32
                    hazard = [t for t, old, new in switches
                              if low <= t <= high and cal_set == old != new]
                elif kind == "reg" and index == m.REG_IRQ_STATUS:
                    hazard = [t for t in events if low <= t <= high]
                if hazard:
                    raise ScenarioError("%s: access %#x (%s) within %d cycles of a "
                                        "change at %d" % (self.name, address,
                                                          command.note, VIEW_LAG,
                                                          hazard[0]))

    # -----------------------------------------------------------
    # Both policies and the files
    # -----------------------------------------------------------
    def solve(self, make_engine):
        early = self.run("early", make_engine())
        flags_early = [entry.flags for entry in self.frames]
        late = self.run("late", make_engine())
        flags_late = [entry.flags for entry in self.frames]
        for index, (a, b) in enumerate(zip(flags_early, flags_late)):
            if a != b:
                raise ScenarioError("%s: frame entry %d differs between orders "
                                    "(%#x, %#x)" % (self.name, index, a, b))
        self.codes = []
        self.code_entries = []
        for index, entry in enumerate(self.frames):
            if not entry.flags & FRAME_ACCEPTED:
                continue
            codes_a = early["frames"][index].codes
            codes_b = late["frames"][index].codes
            if codes_a != codes_b and index not in self.order_free:
                first = [e for e in range(32) if codes_a[e] != codes_b[e]][0]
                raise ScenarioError("%s: frame entry %d depends on access order "
                                    "(electrode %d)" % (self.name, index, first))
            self.codes.append((codes_a, codes_b))
            self.code_entries.append(index)
        for index, command in enumerate(self.commands):
            if command.opcode not in (OP_WRITE, OP_READ, OP_PAIR):
                continue
            a = early["ops"][index]
            b = late["ops"][index]
            loose = command.either or command.reset_ok or command.abort_ok
            if a != b and not loose:
                raise ScenarioError("%s: access %d (%#x) depends on order: %r %r %s"
                                    % (self.name, index, command.address, a, b,
                                       command.note))
            if command.must is not None and a[0] != command.must:
                raise ScenarioError("%s: access %d (%#x) answers %r" %
                                    (self.name, index, command.address, a[0]))
            command.result["early"] = a
            command.result["late"] = b


def fast_access(engine, address):
    """Accesses that the bench holds to the clk_axi register bound."""
    kind, index = engine.decode(address)
    return engine.axi_register(address) or (kind == "reg" and index == m.REG_CAL_SELECT)


def stalls(engine, address):
    """Accesses that wait while the core domain is in reset."""
    kind, index = engine.decode(address)
    return kind in ("desc", "seg") or (kind == "reg" and index in
                                       (m.REG_PUSH, m.REG_QUEUE_COMMIT))


def response_bound(command):
    if command.fast:
        return FAST_BOUND
    if command.memory:
        return MEMORY_BOUND
    return SLOW_BOUND


def sweep_cycles(command):
    """Upper bound of the bench's time in one directed sweep."""
    return (command.param + 2) * 260 + 400


def finish_partial(engine, frame):
    """Codes of a frame cut by a core reset; unread zones give 0."""
    codes = []
    for electrode in range(32):
        zone = electrode // 8
        done = all(c is not None for c in frame.coefficients[zone][:engine.modes])
        done = done and frame.set is not None
        if not frame.loaded[zone]:
            codes.append(0x8000)
        elif not done:
            codes.append(0)
        else:
            values = [m.horner(*frame.coefficients[zone][k], frame.times[zone])
                      for k in range(engine.modes)]
            coefficients = [engine.cal_coefficient(frame.set, electrode, k)
                            for k in range(engine.modes)]
            codes.append(m.calibrate(coefficients, values))
    frame.codes = codes
