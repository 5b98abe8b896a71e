#!/usr/bin/env python3
"""Self-test of the reference model and of the committed vector files."""

import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile
from decimal import Decimal, getcontext

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import kvg_model as model  # noqa: E402

# Largest error of exp against math.exp, in units in the last place of the exact value
EXP_ULP_LIMIT = 2.5

fp = model.fp_from_float


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError("%s: got 0x%08X, want 0x%08X" % (what, actual, wanted))


# Known IEEE cases

def test_mul_cases():
    cases = [
        (fp(1.0), fp(1.0), fp(1.0)),
        (fp(1.5), fp(-2.0), fp(-3.0)),
        (fp(0.1), fp(3.0), 0x3E99999A),
        (0x3F800001, 0x3F800001, 0x3F800002),
        (0x3F800001, 0x3F7FFFFF, 0x3F800000),
        (0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFE),
        (0x3F800001, fp(1.5), 0x3FC00002),
        (0x3F800003, fp(1.5), 0x3FC00004),
        (0x7F7FFFFF, fp(2.0), model.FP_POS_INF),
        (0xFF7FFFFF, fp(2.0), model.FP_NEG_INF),
        (0x00800000, fp(0.5), model.FP_POS_ZERO),
        (0x80800000, fp(0.5), model.FP_NEG_ZERO),
        (0x00FFFFFF, fp(0.5), model.FP_POS_ZERO),
        (0x3F7FFFFE, 0x00800001, 0x00800000),
        (0x00800001, 0x3F7FFFFF, 0x00800000),
        (0x00400000, fp(4.0), model.FP_POS_ZERO),
        (0x80400000, fp(1.0), model.FP_NEG_ZERO),
        (model.FP_ONE, 0x00000001, model.FP_POS_ZERO),
        (model.FP_POS_INF, fp(-1.0), model.FP_NEG_INF),
        (model.FP_POS_INF, model.FP_POS_ZERO, model.FP_QNAN),
        (model.FP_POS_INF, 0x00000005, model.FP_QNAN),
        (0x7F800001, fp(1.0), model.FP_QNAN),
        (fp(-0.0), fp(5.0), model.FP_NEG_ZERO),
    ]
    for x, y, wanted in cases:
        expect(model.fp_mul(x, y), wanted, "mul(0x%08X, 0x%08X)" % (x, y))


def test_add_cases():
    cases = [
        (fp(1.0), fp(2.0), fp(3.0)),
        (fp(0.1), fp(0.2), 0x3E99999A),
        (fp(1.0), fp(2.0 ** -24), fp(1.0)),
        (fp(1.0), fp(3.0 * 2.0 ** -24), 0x3F800002),
        (0x3F800001, fp(2.0 ** -24), 0x3F800002),
        (fp(1.0), fp(-(2.0 ** -25)), fp(1.0)),
        (fp(1.0), fp(-0.75 * 2.0 ** -24), 0x3F7FFFFF),
        (fp(1.0), fp(-1.0), model.FP_POS_ZERO),
        (fp(-1.0), fp(1.0), model.FP_POS_ZERO),
        (model.FP_POS_ZERO, model.FP_NEG_ZERO, model.FP_POS_ZERO),
        (model.FP_NEG_ZERO, model.FP_NEG_ZERO, model.FP_NEG_ZERO),
        (model.FP_NEG_ZERO, 0x80000001, model.FP_NEG_ZERO),
        (model.FP_POS_ZERO, 0x80000001, model.FP_POS_ZERO),
        (0x00800001, 0x80800000, model.FP_POS_ZERO),
        (0x80800001, 0x00800000, model.FP_NEG_ZERO),
        (0x01000001, 0x80800000, 0x00800002),
        (0x7F7FFFFF, 0x73000000, model.FP_POS_INF),
        (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
        (model.FP_POS_INF, model.FP_NEG_INF, model.FP_QNAN),
        (model.FP_NEG_INF, model.FP_NEG_INF, model.FP_NEG_INF),
        (model.FP_POS_INF, fp(-3.0e38), model.FP_POS_INF),
        (0xFFC00000, fp(1.0), model.FP_QNAN),
        (fp(5.0), 0x00000007, fp(5.0)),
    ]
    for x, y, wanted in cases:
        expect(model.fp_add(x, y), wanted, "add(0x%08X, 0x%08X)" % (x, y))
        expect(model.fp_add(y, x), wanted, "add(0x%08X, 0x%08X)" % (y, x))


def test_against_numpy():
    """Normal operands and normal or infinite results agree with IEEE float32 arithmetic."""
    import numpy
    rng = random.Random(7)
    checked = 0
    with numpy.errstate(over="ignore", under="ignore"):
        for _ in range(20000):
            x = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
            if rng.random() < 0.7:
                low = max(1, ((x >> 23) & 0xFF) - 30)
                high = min(254, ((x >> 23) & 0xFF) + 30)
            else:
                low, high = 1, 254
            y = (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)
            x_value = numpy.uint32(x).view(numpy.float32)
            y_value = numpy.uint32(y).view(numpy.float32)
            for operation, reference in ((model.fp_mul, x_value * y_value), (model.fp_add, x_value + y_value)):
                wanted = int(numpy.float32(reference).view(numpy.uint32))
                if (wanted >> 23) & 0xFF == 0:
                    continue
                expect(operation(x, y), wanted, "%s(0x%08X, 0x%08X)" % (operation.__name__, x, y))
                checked += 1
    assert checked > 30000, checked


# exp

def test_exp_constants():
    getcontext().prec = 70
    for digit, table in enumerate(model.EXP_TABLES):
        for index, constant in enumerate(table):
            exponent = Decimal(index) / Decimal(2 ** (6 * (digit + 1)))
            value = (exponent * Decimal(2).ln()).exp() * Decimal(2 ** 30)
            if constant != int(value + Decimal("0.5")):
                raise AssertionError("T_%d[%d] = %d, decimal gives %s" % (digit, index, constant, value))
    expect(model.EXP_TABLES[0][0], 0x40000000, "T_0[0]")
    expect(model.EXP_TABLES[0][32], 0x5A82799A, "T_0[32]")
    expect(model.EXP_TABLES[3][1], 0x4000002C, "T_3[1]")
    expect(model.LOG2E, int(Decimal(1).exp().ln() / Decimal(2).ln() * 2 ** 30 + Decimal("0.5")), "LOG2E")


def test_exp_product_range():
    """Every 24-bit fraction keeps the product in [2^30, 2^31 - 64), so the mantissa never carries."""
    import numpy
    fraction = numpy.arange(1 << 24, dtype=numpy.uint64)
    tables = [numpy.array(table, dtype=numpy.uint64) for table in model.EXP_TABLES]
    digits = [(fraction >> numpy.uint64(6 * (3 - k))) & numpy.uint64(63) for k in range(4)]
    product = tables[0][digits[0]]
    for k in range(1, 4):
        product = (product * tables[k][digits[k]] + numpy.uint64(1 << 29)) >> numpy.uint64(30)
    assert int(product.min()) == 1 << 30
    assert int(product.max()) < (1 << 31) - 64, hex(int(product.max()))


def test_exp_cases():
    cases = [
        (model.FP_POS_ZERO, model.FP_ONE),
        (model.FP_NEG_ZERO, model.FP_ONE),
        (0x80000001, model.FP_ONE),
        (0x807FFFFF, model.FP_ONE),
        (model.FP_NEG_INF, model.FP_POS_ZERO),
        (0xC3000000, model.FP_POS_ZERO),
        (fp(-104.0), model.FP_POS_ZERO),
        (fp(-88.0), model.FP_POS_ZERO),
        (fp(-1.0), fp(math.exp(-1.0))),
        (fp(-0.5), fp(math.exp(-0.5))),
        (fp(-10.0), fp(math.exp(-10.0))),
    ]
    for x, wanted in cases:
        expect(model.fp_exp(x), wanted, "exp(0x%08X)" % x)


def exp_ulp_error(x):
    true = math.exp(model.fp_to_float(x))
    ulp = 2.0 ** (math.floor(math.log2(true)) - 23)
    return abs(model.fp_to_float(model.fp_exp(x)) - true) / ulp


def test_exp_accuracy():
    rng = random.Random(11)
    arguments = [fp(-rng.uniform(0.0, 87.3)) for _ in range(100000)]
    arguments += [(1 << 31) | rng.randrange(1 << 23, 133 << 23) for _ in range(100000)]
    worst = 0.0
    worst_argument = 0
    checked = 0
    for x in arguments:
        if math.exp(model.fp_to_float(x)) < 2.0 ** -126 * (1 + 2.0 ** -20):
            continue
        error = exp_ulp_error(x)
        checked += 1
        if error > worst:
            worst = error
            worst_argument = x
    print("      exp against math.exp: max %.3f ulp at x = 0x%08X over %d arguments" % (worst, worst_argument, checked))
    assert worst <= EXP_ULP_LIMIT, worst


def test_exp_underflow_and_order():
    previous = model.FP_ONE
    value = 0.0
    while value > -110.0:
        result = model.fp_exp(fp(value))
        if model.fp_to_float(result) > model.fp_to_float(previous):
            raise AssertionError("exp rises at %r" % value)
        previous = result
        value -= 0.01
    for bits in range(fp(-87.34), fp(-87.34) + 4000, 7):
        if math.exp(model.fp_to_float(bits)) < 2.0 ** -126 * (1 - 2.0 ** -20):
            expect(model.fp_exp(bits), model.FP_POS_ZERO, "exp below 2^-126 at 0x%08X" % bits)


# Merge

def values(start):
    return [fp(float(start + index)) for index in range(model.ELEMENTS)]


def test_merge_first_partial_copied():
    state = model.MergeState()
    original = values(1)
    original[3] = 0x00000001
    original[4] = model.FP_NEG_ZERO
    state.partial(fp(2.0), 0x00000002, original)
    beats = state.flush()
    assert beats[:16] == model.data_beats(original)
    assert beats[16] == model.stats_beat(fp(2.0), 0x00000002)
    assert state.empty and state.taken == 0


def test_merge_empty_flush_and_skip():
    state = model.MergeState()
    state.partial(model.FP_NEG_INF, fp(5.0), values(9))
    assert state.empty and state.taken == 1
    beats = state.flush()
    assert beats == [0] * 16 + [model.FP_NEG_INF]

    state.partial(fp(1.0), fp(2.0), values(1))
    state.partial(model.FP_NEG_INF, fp(5.0), values(9))
    assert state.taken == 2
    assert state.flush()[16] == model.stats_beat(fp(1.0), fp(2.0))


def test_merge_tie_and_gap():
    state = model.MergeState()
    state.partial(fp(3.0), fp(1.0), values(0))
    state.partial(fp(3.0), fp(2.0), values(10))
    beats = state.flush()
    words = model.unpack_words(beats[0])
    assert words == [fp(float(10 + 2 * index)) for index in range(8)]
    assert beats[16] == model.stats_beat(fp(3.0), fp(3.0))

    state.partial(fp(0.0), fp(1.0), values(0))
    state.partial(fp(-100.0), fp(2.0), values(10))
    beats = state.flush()
    assert beats[16] == model.stats_beat(fp(0.0), fp(1.0))
    assert model.unpack_words(beats[1]) == [fp(float(index)) for index in range(8, 16)]

    state.partial(fp(-1.0), fp(1.0), values(0))
    state.partial(fp(0.0), fp(1.0), values(0))
    beats = state.flush()
    a = model.fp_exp(fp(-1.0))
    assert beats[16] == model.stats_beat(fp(0.0), model.fp_add(a, model.FP_ONE))


def test_merge_order_of_maxima():
    assert model.merge_factors(model.FP_NEG_ZERO, model.FP_POS_ZERO) == (model.FP_NEG_ZERO, model.FP_ONE, model.FP_ONE)
    assert model.merge_factors(model.FP_POS_ZERO, 0x80000001)[0] == model.FP_POS_ZERO
    assert model.merge_factors(fp(-3.0e38), fp(3.0e38)) == (fp(3.0e38), model.FP_POS_ZERO, model.FP_ONE)


def test_merge_nan_maximum():
    state = model.MergeState()
    state.partial(model.FP_QNAN, 0x47EE48AC, values(1))
    state.partial(model.FP_NEG_INF, fp(1.0), values(9))
    assert state.flush() == model.data_beats(values(1)) + [model.stats_beat(model.FP_QNAN, 0x47EE48AC)]

    state.partial(fp(1.5), fp(8.0), values(3))
    state.partial(model.FP_QNAN, 0x47EE48AC, values(1))
    state.partial(model.FP_NEG_INF, fp(2.0), values(9))
    assert state.flush() == model.data_beats(values(1)) + [model.stats_beat(model.FP_QNAN, 0x47EE48AC)]

    state.partial(model.FP_QNAN, 0x47EE48AC, values(1))
    state.partial(fp(1.5), fp(8.0), values(3))
    assert state.flush() == model.data_beats(values(3)) + [model.stats_beat(fp(1.5), fp(8.0))]


# Command order

def flush_of(*partials):
    state = model.MergeState()
    for m, l, elements in partials:
        state.partial(m, l, elements)
    return state.flush()


def flushes(engine, slice_number):
    return [event[2] for event in engine.events if event[0] == "flush" and event[1] == slice_number]


def flush_descriptor(slice_number, count):
    return model.descriptor(model.DESC_FLUSH, slice_number=slice_number, payload=count)


def clear_descriptor(slice_number):
    return model.descriptor(model.DESC_CLEAR, slice_number=slice_number)


def test_engine_flushes_before_partials():
    partials = [(fp(float(index)), fp(2.0), values(10 * index)) for index in range(5)]
    engine = model.Engine()
    engine.descriptor(flush_descriptor(3, 1))
    engine.descriptor(flush_descriptor(3, 1))
    assert engine.waiting_commands(3) == 2 and flushes(engine, 3) == []
    engine.partial(3, *partials[0])
    assert engine.waiting_commands(3) == 1
    engine.partial(3, *partials[1])
    assert flushes(engine, 3) == [flush_of(partials[0]), flush_of(partials[1])]

    # FLUSH(3) and four partials: the fourth starts the next set
    engine = model.Engine()
    engine.descriptor(flush_descriptor(5, 3))
    for partial in partials[:4]:
        engine.partial(5, *partial)
    engine.descriptor(flush_descriptor(5, 0))
    assert flushes(engine, 5) == [flush_of(*partials[:3]), flush_of(partials[3])]

    # FLUSH(2), FLUSH(1) and three partials
    engine = model.Engine()
    engine.descriptor(flush_descriptor(0, 2))
    engine.descriptor(flush_descriptor(0, 1))
    for partial in partials[:3]:
        engine.partial(0, *partial)
    assert flushes(engine, 0) == [flush_of(*partials[:2]), flush_of(partials[2])]
    assert engine.waiting_commands(0) == 0


def test_engine_flushes_after_partials():
    partials = [(fp(float(index)), fp(3.0), values(7 * index)) for index in range(4)]
    engine = model.Engine()
    engine.descriptor(flush_descriptor(1, 0))
    assert flushes(engine, 1) == [[0] * 16 + [model.FP_NEG_INF]]
    for partial in partials[:3]:
        engine.partial(1, *partial)
    engine.descriptor(flush_descriptor(1, 2))
    engine.descriptor(flush_descriptor(1, 1))
    assert flushes(engine, 1)[1:] == [flush_of(*partials[:3])]
    engine.partial(1, *partials[3])
    assert flushes(engine, 1)[2:] == [flush_of(partials[3])]
    assert engine.waiting_commands(1) == 0


def test_engine_clear_order():
    partials = [(fp(float(index)), fp(1.0), values(5 * index)) for index in range(4)]

    # The CLEAR empties what came before it, and FLUSH(1) waits for the partial after it
    engine = model.Engine()
    engine.partial(2, *partials[0])
    engine.descriptor(clear_descriptor(2))
    engine.descriptor(flush_descriptor(2, 1))
    assert flushes(engine, 2) == []
    engine.partial(2, *partials[1])
    assert flushes(engine, 2) == [flush_of(partials[1])]

    # FLUSH(2), CLEAR and three partials: the flush takes two, the third follows the CLEAR
    engine = model.Engine()
    engine.descriptor(flush_descriptor(4, 2))
    engine.descriptor(clear_descriptor(4))
    for partial in partials[:3]:
        engine.partial(4, *partial)
    engine.descriptor(flush_descriptor(4, 0))
    assert flushes(engine, 4) == [flush_of(*partials[:2]), flush_of(partials[2])]

    # Another slice's commands do not hold a slice up
    engine = model.Engine()
    engine.descriptor(flush_descriptor(6, 1))
    engine.partial(7, *partials[0])
    engine.descriptor(flush_descriptor(7, 1))
    assert flushes(engine, 7) == [flush_of(partials[0])] and flushes(engine, 6) == []
    assert engine.waiting_commands(6) == 1


# Pages and descriptors

def test_fabric_rule():
    address = 0x542468A600
    assert model.request_address(model.table_entry(1, 5, 0x12345), 3) == address
    assert model.fabric_beat(address, 0) == 0x8DA968ED8485FBA7B3E4703D2F29CEC39C088674C9D6DCC63AA115D46B8C52C5
    assert model.fabric_word(0, 0, 0) == 0x65582BAF


def test_engine_page():
    engine = model.Engine()
    entry = model.table_entry(2, 9, 0x1ABCD)
    engine.descriptor(model.descriptor(model.DESC_TABLE, group=4, index=17, payload=entry))
    engine.descriptor(model.descriptor(model.DESC_PAGE, group=4, payload=17))
    engine.descriptor(model.descriptor(model.DESC_PAGE, group=4, payload=18))
    engine.descriptor(model.descriptor(model.DESC_PAGE, group=4, payload=17))
    requests = [event for event in engine.events if event[0] == "request"]
    assert len(requests) == 32
    assert requests[0] == ("request", (2 << 38) | (9 << 34) | (0x1ABCD << 13), (4 << 5) | 0)
    assert requests[31][2] == (4 << 5) | (1 << 4) | 15
    assert ("error", 4) in engine.events
    pages = [event for event in engine.events if event[0] == "page"]
    assert [event[2] for event in pages] == [0, 1]
    assert pages[0][3][17] == model.fabric_beat(model.request_address(entry, 1), 1)
    assert model.slice_request(entry, 1, 7) >> 30 == 2 and model.slice_request(entry, 1, 7) & 31 == 23


def test_engine_shared_group():
    register = model.HEAD_GROUP_RESET & ~0o7070
    engine = model.Engine(register)
    assert engine.members(0) == [0, 1, 3]
    engine.descriptor(model.descriptor(model.DESC_PAGE, group=0, payload=1))
    assert [event for event in engine.events] == [("error", 0), ("error", 1), ("error", 3)]
    engine.descriptor(model.descriptor(model.DESC_PAGE, group=1, payload=1))
    assert engine.events[-1] == ("desc_error",)


# Vector files

def test_vectors_reproducible():
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(cases) if name.endswith(".hex"))
    assert names, "no vector files in " + cases
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(HERE, "gen_vectors.py"), "--out", folder], check=True)
        produced = sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
        assert produced == names, (produced, names)
        for name in names:
            if not filecmp.cmp(os.path.join(folder, name), os.path.join(cases, name), shallow=False):
                raise AssertionError("tests/cases/%s differs from a fresh run of the generator" % name)


def test_vectors_consistent():
    """Every expected word in the committed files matches the model."""
    cases = os.path.join(ROOT, "tests", "cases")

    def words(name):
        with open(os.path.join(cases, name)) as handle:
            data = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        assert data[0] == len(data) - 1, name
        return data[1:]

    for word in words("exp.hex"):
        expect(model.fp_exp(word >> 32), word & model.MASK32, "exp.hex")
    for word in words("lane.hex"):
        a, x, b, y = [(word >> shift) & model.MASK32 for shift in (128, 96, 64, 32)]
        expect(model.lane(a, x, b, y), word & model.MASK32, "lane.hex")
    for word in words("page_data.hex"):
        assert model.fabric_beat(word >> 264, (word >> 256) & 0xFF) == word & ((1 << 256) - 1)

    for name in ("merge.hex", "merge_stream.hex"):
        replay_merge_stream(words(name), name)


def replay_merge_stream(stream, name):
    """Replay a merge event stream through the model and compare every flush with the stored beats."""
    states = [model.MergeState() for _ in range(model.SLICES)]
    position = 0
    flushes = 0
    while position < len(stream):
        control = stream[position]
        kind = control & 15
        slice_number = (control >> 8) & 7
        state = states[slice_number]
        if kind == 1:
            header = stream[position + 1]
            assert (header >> 64) & 7 == slice_number
            elements = []
            for beat in stream[position + 2:position + 18]:
                elements += model.unpack_words(beat)
            state.partial(header & model.MASK32, (header >> 32) & model.MASK32, elements)
            position += 18
        elif kind == 2:
            assert state.ready_to_flush((control >> 4) & 15)
            assert state.flush() == stream[position + 1:position + 18]
            flushes += 1
            position += 18
        elif kind == 3:
            state.clear()
            position += 1
        else:
            raise AssertionError("%s: bad control word 0x%x" % (name, control))
    assert flushes > 20 and all(state.empty for state in states), name


def test_workloads_consistent():
    """Replaying each workload through the engine model gives its pages file."""
    cases = os.path.join(ROOT, "tests", "cases")

    def words(name):
        with open(os.path.join(cases, name)) as handle:
            lines = handle.read().splitlines()
        data = [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]
        assert data[0] == len(data) - 1, name
        return lines[1], data[1:]

    for name, register in (("workload", model.HEAD_GROUP_RESET), ("sharing", 0x00F92480)):
        layout, descriptors = words(name + ".hex")
        if name == "sharing":
            assert "HEAD_GROUP = 0x00F92480" in layout, layout
        _, pages = words(name + "_pages.hex")
        engine = model.Engine(register)
        expected = iter(pages)
        errors = 0
        for word in descriptors:
            before = len(engine.events)
            engine.descriptor(word)
            if (word >> 60) != model.DESC_PAGE:
                continue
            page = next(expected)
            group = (word >> 57) & 7
            members = engine.members(group)
            events = engine.events[before:]
            assert (page >> 57) & 7 == group and (page >> 40) & 0xFF == word & 0xFF
            if page >> 63:
                assert events[0][:2] == ("request", page & ((1 << 40) - 1))
                assert events[0][2] >> 5 == members[0]
                assert [event[1] for event in events if event[0] == "page"] == members
            else:
                assert events == [("error", member) for member in members]
                errors += 1
        assert next(expected, None) is None
        assert errors == (1 if name == "sharing" else 0)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  " + name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %s: %s" % (name, type(error).__name__, error))
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
