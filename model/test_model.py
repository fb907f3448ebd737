# ---------------------------------------------------------------
# test_model.py  hand-worked cases for the reference model
# ---------------------------------------------------------------
import sys
import os

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import awg_model as m


def folded_step(acc, t, coefficient):
    """Rounding after the coefficient add, with the tie parity folded in."""
    total = acc * t + coefficient * 0x10000
    low = total & 0xFFFF
    parity = ((total >> 16) & 1) ^ (coefficient & 1)
    up = low > 0x8000 or (low == 0x8000 and parity)
    return (total >> 16) + int(up)


def folded_horner(c3, c2, c1, c0, t):
    acc = c3
    trace = [acc]
    for coefficient in (c2, c1, c0):
        acc = folded_step(acc, t, coefficient)
        trace.append(acc)
    return trace


# ---------------------------------------------------------------
# Rounding to nearest even
# ---------------------------------------------------------------
def test_rne_ties():
    assert m.rne_shift16(0x8000) == 0
    assert m.rne_shift16(0x18000) == 2
    assert m.rne_shift16(0x28000) == 2
    assert m.rne_shift16(-0x8000) == 0
    assert m.rne_shift16(-0x18000) == -2
    assert m.rne_shift16(-0x28000) == -2
    assert m.rne_shift16(0x8001) == 1
    assert m.rne_shift16(0x7FFF) == 0
    assert m.rne_shift16(-0x8001) == -1
    assert m.rne_shift16(-0x7FFF) == 0


# ---------------------------------------------------------------
# Horner
# ---------------------------------------------------------------
HORNER_CASES = [
    # ties at all three steps, odd coefficients, t = 1/2
    ((3, 1, 5, 7), 0x8000, [3, 3, 7, 11]),
    # ties at all three steps, even coefficients, t = 1/4
    ((6, 4, 8, 4), 0x4000, [6, 6, 10, 6]),
    # negative ties, odd coefficients
    ((-3, -1, 1, -7), 0x8000, [-3, -3, -1, -7]),
    # ties at steps 1 and 3, t = 3/4
    ((2, -2, 6, -10), 0xC000, [2, 0, 6, -6]),
    # tie at step 2 with an odd quotient
    ((-32768, 32767, -32768, 32767), 0x8000, [-32768, 16383, -24576, 20479]),
    # full-scale products, negative, tie at step 1
    ((-32768, -32768, -32768, -32768), 0xFFFF, [-32768, -65536, -98303, -131070]),
    # full-scale products, positive
    ((32767, 32767, 32767, 32767), 0xFFFF, [32767, 65534, 98300, 131066]),
    # t = 0 gives c0
    ((1000, -2000, 3000, -4000), 0, [1000, -2000, 3000, -4000]),
]


def test_horner_cases():
    for coefficients, t, trace in HORNER_CASES:
        assert m.horner_steps(*coefficients, t) == trace, (coefficients, t)
        assert folded_horner(*coefficients, t) == trace, (coefficients, t)


def test_horner_saturation():
    assert m.horner(32767, 32767, 32767, 32767, 0xFFFF) == 32767
    assert m.horner(-32768, -32768, -32768, -32768, 0xFFFF) == -32768
    assert m.horner(0, 0, 0, 32767, 0x1234) == 32767
    assert m.horner(0, 0, 16384, 16384, 0xFFFF) == 32767
    assert m.horner(0, 0, -16384, -16385, 0xFFFF) == -32768


def test_folded_rounding_matches():
    # exhaustive over small accumulators and both coefficient parities
    for acc in range(-70, 70):
        for t in (0x4000, 0x8000, 0xC000, 0x2000, 0xFFFF, 1):
            for coefficient in (-3, -2, 0, 1, 2, 5):
                expect = m.rne_shift16(acc * t) + coefficient
                assert folded_step(acc, t, coefficient) == expect


# ---------------------------------------------------------------
# Calibration
# ---------------------------------------------------------------
def test_calibration_ties():
    half = 0x2000
    assert m.calibrate([half], [1]) == 0x8001
    assert m.calibrate([half], [-1]) == 0x7FFF
    assert m.calibrate([half], [3]) == 0x8002
    assert m.calibrate([half], [-3]) == 0x7FFE
    assert m.round_away(0x1FFF) == 0
    assert m.round_away(-0x1FFF) == 0
    assert m.round_away(0x6000) == 2
    assert m.round_away(-0x6000) == -2


def test_calibration_identity_and_offset():
    one = 0x4000
    assert m.calibrate([one, 0, 0, 0, 0, 0], [1234, 5, 6, 7, 8, 9]) == 0x84D2
    assert m.calibrate([one], [-1]) == 0x7FFF
    assert m.calibrate([one], [0]) == 0x8000


def test_calibration_full_scale():
    assert m.calibrate([-32768] * 6, [-32768] * 6) == 0xFFFF
    assert m.calibrate([-32768] * 6, [32767] * 6) == 0x0000
    assert m.calibrate([32767] * 6, [32767] * 6) == 0xFFFF
    # exactly 32767.5 rounds away to 32768 and saturates
    assert m.round_away(32767 * 0x4000 + 0x2000) == 32768
    assert m.calibrate([0x4000, 0x2000], [32767, 1]) == 0xFFFF
    assert m.calibrate([0x4000, 0x2000], [-32768, -1]) == 0x0000


# ---------------------------------------------------------------
# Timestamp wrap
# ---------------------------------------------------------------
def test_wrap():
    top = 1 << 48
    assert not m.is_due(top - 8, top - 4)
    assert m.is_due(24, top - 4)
    assert not m.is_due(top - 1000, 100)
    assert m.is_due(100, 100)
    assert m.is_due(top - 1, top - 1)
    assert m.is_due(1 << 46, 0)
    assert not m.is_due(1 << 47, 0)
    a = m.Entry(5, 0, 1)
    b = m.Entry(top - 3, 0, 2)
    assert m.is_later(a, b) and not m.is_later(b, a)
    c = m.Entry(5, 0, 3)
    assert m.is_later(c, a) and not m.is_later(a, c)


# ---------------------------------------------------------------
# Engine
# ---------------------------------------------------------------
def push(engine, zone, start, primitive):
    assert engine.write(m.REG_PUSH_START_LO, start & 0xFFFFFFFF) == m.OKAY
    data = (start >> 32) | primitive << 16 | zone << 24
    return engine.write(m.REG_PUSH, data)


def identity_set(engine, cal_set):
    # set 0 is active after reset and refuses writes, so load it directly
    for electrode in range(32):
        for macro in range(engine.cal_macros):
            low = 0x4000 if electrode % 8 == 2 * macro else 0
            high = 0x4000 if electrode % 8 == 2 * macro + 1 else 0
            word = cal_set * 32 + electrode
            if cal_set == engine.active:
                engine.cal[macro][word] = high << 16 | low
            else:
                address = m.CAL_BASE + 0x400 * macro + 4 * word
                assert engine.write(address, high << 16 | low) == m.OKAY


def test_split_at_1024():
    # zone 0 holds A at 1,000 and B at 1,016, zone 1 holds C at 1,016
    engine = m.Engine(6)
    engine.descriptors[1] = 0 | 1 << 10
    engine.descriptors[2] = 6 | 1 << 10
    engine.descriptors[3] = 12 | 1 << 10
    for address, c0 in ((0, 100), (6, 200), (12, 300)):
        engine.segment_low[address] = c0
    identity_set(engine, 0)
    assert push(engine, 0, 1000, 1) == m.OKAY
    assert push(engine, 0, 1016, 2) == m.OKAY
    assert push(engine, 1, 1016, 3) == m.OKAY
    assert engine.read(m.REG_QUEUE_STATUS)[1] == 0x0102
    assert engine.write(m.REG_QUEUE_COMMIT, 0x3) == m.OKAY
    assert engine.read(m.REG_QUEUE_STATUS)[1] == 0x1122
    codes = engine.frame(1024)
    assert codes[0] == 0x8000 + 200
    assert codes[8] == 0x8000 + 300
    assert codes[16] == 0x8000
    assert engine.skip_count == 1
    assert engine.irq_status == m.IRQ_SKIP
    assert engine.read(m.REG_QUEUE_STATUS)[1] == 0
    assert engine.read(m.REG_ZONE_STATUS)[1] == 0x03


def test_zone_time_and_end():
    engine = m.Engine(4)
    # base 1,020 wraps to segment 0; two segments; step 0x6000
    engine.descriptors[7] = 1020 | 2 << 10 | 0x6000 << 16
    identity_set(engine, 0)
    push(engine, 2, 0, 7)
    engine.write(m.REG_QUEUE_COMMIT, 0x4)
    times = []
    addresses = []
    for frame in range(7):
        engine.frame(frame * 32)
        zone = engine.zones[2]
        times.append(zone.time)
        addresses.append([engine.segment_address(2, k) for k in range(4)])
    assert times == [0, 0x6000, 0xC000, 0x2000, 0x8000, 0xE000, 0xFFFF]
    assert addresses[0] == [1020, 1021, 1022, 1023]
    assert addresses[3] == [0, 1, 2, 3]
    assert engine.read(m.REG_ZONE_STATUS)[1] == 0x44


def test_segment_count_zero_means_64():
    engine = m.Engine(6)
    engine.descriptors[0] = 0 << 10 | 0xFFFF << 16
    push(engine, 0, 0, 0)
    engine.write(m.REG_QUEUE_COMMIT, 1)
    for frame in range(66):
        engine.frame(frame * 32)
    assert engine.zones[0].segment == 63 and engine.zones[0].ended


def test_out_of_order_and_ties():
    engine = m.Engine(6)
    for primitive in range(4):
        engine.descriptors[primitive] = primitive * 6
        engine.segment_low[primitive * 6] = primitive + 1
    identity_set(engine, 0)
    push(engine, 0, 500, 0)
    push(engine, 0, 300, 1)
    push(engine, 0, 500, 2)
    push(engine, 0, 400, 3)
    engine.write(m.REG_QUEUE_COMMIT, 1)
    codes = engine.frame(600)
    assert codes[0] == 0x8000 + 3
    assert engine.skip_count == 3


def test_push_into_freed_slot():
    # a full zone pops one entry alone, and the next push is compared with
    # the three that stay
    engine = m.Engine(6)
    for primitive in range(5):
        engine.descriptors[primitive] = primitive * 6
        engine.segment_low[primitive * 6] = primitive + 1
    identity_set(engine, 0)
    for index, start in enumerate((600, 100, 300, 500)):
        push(engine, 1, start, index)
    engine.write(m.REG_QUEUE_COMMIT, 0x2)
    codes = engine.frame(100)
    assert codes[8] == 0x8000 + 2
    assert push(engine, 1, 200, 4) == m.OKAY
    engine.write(m.REG_QUEUE_COMMIT, 0x2)
    # earlier than the partner at 300, so the partner splices
    codes = engine.frame(300)
    assert codes[8] == 0x8000 + 3
    assert engine.skip_count == 1
    # a tie goes to the entry pushed last
    assert push(engine, 1, 500, 1) == m.OKAY
    engine.write(m.REG_QUEUE_COMMIT, 0x2)
    codes = engine.frame(550)
    assert codes[8] == 0x8000 + 2
    assert engine.skip_count == 2
    assert engine.read(m.REG_QUEUE_STATUS)[1] == 0x11 << 8


def test_full_zone():
    engine = m.Engine(6)
    for index in range(4):
        assert push(engine, 3, 10 * index, 0) == m.OKAY
    engine.write(m.REG_QUEUE_COMMIT, 0x8)
    assert push(engine, 3, 99, 0) == m.SLVERR
    assert engine.read(m.REG_QUEUE_STATUS)[1] == 0x44 << 24
    # uncommitted entries count too
    for index in range(4):
        assert push(engine, 1, 10 * index, 0) == m.OKAY
    assert push(engine, 1, 99, 0) == m.SLVERR
    assert engine.read(m.REG_QUEUE_STATUS)[1] == 0x44 << 24 | 0x04 << 8


def test_set_switch_and_refusal():
    engine = m.Engine(6)
    identity_set(engine, 1)
    cal_word = m.CAL_BASE + 4 * (0 * 32 + 0)
    assert engine.write(cal_word, 1) == m.SLVERR
    assert engine.write(m.REG_CAL_SELECT, 1, 0x1) == m.SLVERR
    assert engine.write(m.REG_CAL_SELECT, 1) == m.OKAY
    assert engine.read(m.REG_CAL_SELECT)[1] == 0x1100
    assert engine.write(m.REG_CAL_SELECT, 2) == m.SLVERR
    assert engine.write(m.CAL_BASE + 4 * 32, 5) == m.SLVERR
    assert engine.write(m.CAL_BASE + 4 * 64, 5) == m.OKAY
    engine.frame(0)
    assert engine.read(m.REG_CAL_SELECT)[1] == 0x1
    assert engine.write(cal_word, 7) == m.OKAY
    # a pending switch survives a core reset
    engine.write(m.REG_CAL_SELECT, 0)
    engine.reset_core()
    assert engine.active == 0 and engine.pending == 0
    engine.reset_axi()
    assert engine.pending is None


def test_midscale_and_early():
    engine = m.Engine(6)
    assert engine.frame(0, edge=100) == [0x8000] * 32
    assert engine.frame(0, edge=131) is None
    assert engine.frame(0, edge=132) == [0x8000] * 32
    assert engine.early_count == 1
    assert engine.irq_status == m.IRQ_EARLY
    engine.write(m.REG_IRQ_ENABLE, 3)
    assert engine.irq() == 1
    engine.write(m.REG_IRQ_STATUS, 1)
    assert engine.irq() == 0


def test_register_map():
    engine = m.Engine(6)
    assert engine.read(m.REG_ID)[1] == 0x41574701
    assert engine.read(m.REG_CONFIG)[1] == 0x042036
    assert m.config_value(7) == 0x042047
    assert engine.read(0x0030) == (m.SLVERR, 0, 0xFFFFFFFF)
    assert engine.read(0x1400)[0] == m.SLVERR
    assert engine.read(0x6000)[0] == m.SLVERR
    assert engine.read(0x8C00)[0] == m.SLVERR
    assert engine.read(0x8BFC)[0] == m.OKAY
    assert m.Engine(4).read(0x8800)[0] == m.SLVERR
    assert engine.write(0x0031, 0) == m.SLVERR
    assert engine.write(m.REG_PUSH, 0, 0x7) == m.SLVERR
    assert engine.write(m.REG_QUEUE_COMMIT, 0, 0xE) == m.SLVERR
    engine.write(m.REG_PUSH_START_LO, 0x11223344)
    engine.write(m.REG_PUSH_START_LO, 0xAABBCCDD, 0x5)
    assert engine.read(m.REG_PUSH_START_LO)[1] == 0x11BB33DD
    engine.write(m.SEG_BASE + 8 * 5 + 4, 0x12345678, 0x6)
    assert engine.read(m.SEG_BASE + 8 * 5 + 4)[1] == 0x00345600


def test_counter_wrap():
    engine = m.Engine(6)
    engine.frame(0, edge=0)
    engine.early_count = 0xFFFF
    engine.frame(0, edge=1)
    assert engine.early_count == 0


def test_skips_of_full_zones():
    engine = m.Engine(6)
    for zone in range(4):
        for start in (30, 10, 40, 20):
            push(engine, zone, start, zone)
    engine.write(m.REG_QUEUE_COMMIT, 0xF)
    engine.descriptors[:4] = [0, 1, 2, 3]
    engine.frame(100, edge=0)
    assert engine.skip_count == 12
    assert engine.queue_status() == 0


# ---------------------------------------------------------------
# Repeated bodies in the vector files
# ---------------------------------------------------------------
def repeated_scenario(differ=False, wait_inside=False):
    import gen_cases
    from scenario import Scenario
    scenario = Scenario("fold", 6)
    scenario.reset(core=8, axi=16)
    scenario.read(m.REG_ID)
    passes = []

    def body():
        passes.append(len(passes))
        scenario.strobe(0, gap=1 if differ and len(passes) == 3 else 32)
        scenario.read(m.REG_CONFIG)

    scenario.repeat(4, body)
    last = scenario.strobe(0, gap=32)
    scenario.wait_frame(2 if wait_inside else last, 40, exact=False)
    scenario.read(m.REG_EARLY_COUNT)
    scenario.solve(lambda: gen_cases.make_engine(6))
    return gen_cases.render(scenario)


def test_repeat_written_once():
    files = repeated_scenario()
    prog = files["fold.prog"].splitlines()[1:]
    frames = files["fold.frames"].splitlines()[1:]
    codes = files["fold.codes_a"].splitlines()[1:]
    assert len(prog) == 7 and int(prog[2], 16) >> 184 == 0x0C
    assert len(frames) == 5 and int(frames[1], 16) >> 88 == 4
    assert len(codes) == 2


def test_repeat_refusals():
    from scenario import ScenarioError
    for options in ({"differ": True}, {"wait_inside": True}):
        try:
            repeated_scenario(**options)
        except ScenarioError:
            continue
        raise AssertionError("accepted a bad repeat: %r" % options)


def main():
    failures = 0
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except Exception as error:
            failures += 1
            print("FAIL  %s: %r" % (name, error))
    print("%d of %d model tests failed" % (failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
