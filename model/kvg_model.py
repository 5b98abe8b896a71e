"""Bit-exact reference model of the KV gather and reduction engine."""

import math
import struct
import sys

MASK32 = 0xFFFFFFFF

FP_POS_ZERO = 0x00000000
FP_NEG_ZERO = 0x80000000
FP_ONE = 0x3F800000
FP_POS_INF = 0x7F800000
FP_NEG_INF = 0xFF800000
FP_QNAN = 0x7FC00000

ELEMENTS = 128
BEAT_ELEMENTS = 8
DATA_BEATS = 16
FLUSH_BEATS = 17

PAGE_REQUESTS = 16
REQUEST_BEATS = 16
PAGE_ROWS = 256
SLICES = 8

DESC_PAGE = 1
DESC_TABLE = 2
DESC_FLUSH = 3
DESC_CLEAR = 4

WR_KIND_PAGE = 0
WR_KIND_MERGE = 1

HEAD_GROUP_RESET = 0x00FAC688


# FP32 fields

def fp_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp_is_nan(bits):
    _, exponent, fraction = fp_fields(bits)
    return exponent == 0xFF and fraction != 0


def fp_is_inf(bits):
    _, exponent, fraction = fp_fields(bits)
    return exponent == 0xFF and fraction == 0


def fp_is_zero(bits):
    """True for +-0 and for subnormals, which every operation reads as zero."""
    return (bits >> 23) & 0xFF == 0


def fp_from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def round_pack(sign, significand, scale):
    """Round significand * 2**scale (significand > 0) to FP32 with RNE, then flush or saturate."""
    width = significand.bit_length()
    if width > 24:
        shift = width - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = significand << (24 - width)
        scale -= 24 - width

    # The exponent is unbounded up to here, so the flush looks at the rounded value.
    biased = scale + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | FP_POS_INF
    return (sign << 31) | (biased << 23) | (kept - (1 << 23))


def _significand(bits):
    _, exponent, fraction = fp_fields(bits)
    return (1 << 23) | fraction, exponent - 150


# Multiply and add

def fp_mul(x, y):
    if fp_is_nan(x) or fp_is_nan(y):
        return FP_QNAN
    sign = ((x ^ y) >> 31) & 1
    if fp_is_inf(x) or fp_is_inf(y):
        if fp_is_zero(x) or fp_is_zero(y):
            return FP_QNAN
        return (sign << 31) | FP_POS_INF
    if fp_is_zero(x) or fp_is_zero(y):
        return sign << 31
    x_significand, x_scale = _significand(x)
    y_significand, y_scale = _significand(y)
    return round_pack(sign, x_significand * y_significand, x_scale + y_scale)


def fp_add(x, y):
    if fp_is_nan(x) or fp_is_nan(y):
        return FP_QNAN
    x_sign = (x >> 31) & 1
    y_sign = (y >> 31) & 1
    if fp_is_inf(x) and fp_is_inf(y):
        return x if x_sign == y_sign else FP_QNAN
    if fp_is_inf(x):
        return x
    if fp_is_inf(y):
        return y

    # zero operands, subnormals included
    if fp_is_zero(x) and fp_is_zero(y):
        return (x_sign & y_sign) << 31
    if fp_is_zero(x):
        return y
    if fp_is_zero(y):
        return x

    x_significand, x_scale = _significand(x)
    y_significand, y_scale = _significand(y)
    scale = min(x_scale, y_scale)
    x_value = x_significand << (x_scale - scale)
    y_value = y_significand << (y_scale - scale)
    total = (-x_value if x_sign else x_value) + (-y_value if y_sign else y_value)
    if total == 0:
        return FP_POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), scale)


def fp_neg(x):
    return x ^ 0x80000000


def fp_sub(x, y):
    return fp_add(x, fp_neg(y))


def fp_order_key(bits):
    """Integer that sorts like the FP32 value; subnormals and -0 sort as +0."""
    if fp_is_zero(bits):
        return 0
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def lane(a, x, b, y):
    return fp_add(fp_mul(a, x), fp_mul(b, y))


# exp constants

LOG2E = 1549082005
EXP_DIGITS = 4
EXP_DIGIT_BITS = 6


def _power_of_two_scaled(numerator, denominator_log2, guard=200):
    """round(2**(numerator / 2**denominator_log2) * 2**30), half up, by integer roots with bounds."""
    # 2**(n / 2**k) is the (2**k)-th root of 2**n: take k nested square roots of 2**n
    low = (1 << numerator) << guard
    high = low
    for _ in range(denominator_log2):
        low = math.isqrt(low << guard)
        high = math.isqrt(high << guard) + 1
    rounded_low = (low * (1 << 31) + (1 << guard)) >> (guard + 1)
    rounded_high = (high * (1 << 31) + (1 << guard)) >> (guard + 1)
    if rounded_low != rounded_high:
        raise ArithmeticError("guard too small for 2^(%d/2^%d)" % (numerator, denominator_log2))
    return rounded_low


def exp_tables():
    """T_k[j] = round(2**(j / 2**(6*(k+1))) * 2**30), k = 0..3, j = 0..63."""
    tables = []
    for digit in range(EXP_DIGITS):
        bits = EXP_DIGIT_BITS * (digit + 1)
        tables.append([_power_of_two_scaled(j, bits) for j in range(1 << EXP_DIGIT_BITS)])
    return tables


EXP_TABLES = exp_tables()


def exp_steps(x):
    """Intermediate values of exp for x: fixed, scaled, power, fraction, product, mantissa, result."""
    steps = {}
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        steps["result"] = FP_ONE
        return steps
    if exponent >= 134:
        steps["result"] = FP_POS_ZERO
        return steps

    # |x| in units of 2^-24
    significand = (1 << 23) | (x & 0x7FFFFF)
    shift = exponent - 126
    if shift >= 0:
        fixed = significand << shift
    else:
        fixed = significand >> -shift
    steps["fixed"] = fixed

    # |x| * log2(e) split into integer and fraction
    scaled = (fixed * LOG2E) >> 30
    whole = scaled >> 24
    remainder = scaled & 0xFFFFFF
    if remainder == 0:
        power = -whole
        fraction = 0
    else:
        power = -whole - 1
        fraction = (1 << 24) - remainder
    steps["scaled"] = scaled
    steps["power"] = power
    steps["fraction"] = fraction

    # 2^fraction as a product of four table entries, one per 6-bit digit
    digits = [(fraction >> (EXP_DIGIT_BITS * (EXP_DIGITS - 1 - k))) & 0x3F for k in range(EXP_DIGITS)]
    steps["digits"] = digits
    product = EXP_TABLES[0][digits[0]]
    for k in range(1, EXP_DIGITS):
        product = (product * EXP_TABLES[k][digits[k]] + (1 << 29)) >> 30
    assert (1 << 30) <= product < (1 << 31)
    steps["product"] = product

    # round to 23 fraction bits
    mantissa = (product >> 7) & 0x7FFFFF
    low = product & 0x7F
    if low > 64 or (low == 64 and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 23:
        mantissa = 0
        power += 1
    steps["mantissa"] = mantissa
    biased = power + 127
    steps["result"] = FP_POS_ZERO if biased <= 0 else (biased << 23) | mantissa
    return steps


def fp_exp(x):
    """exp(-|x|) in the engine's fixed-point steps; the sign bit of x is not read."""
    return exp_steps(x)["result"]


# Merge

def merge_factors(m, mp):
    """(M, a, b) for a non-empty state with maximum m and a non-empty partial with maximum mp."""
    # A comparison with a NaN is false, so a NaN on either side gives the partial's maximum
    if not fp_is_nan(m) and not fp_is_nan(mp) and fp_order_key(m) >= fp_order_key(mp):
        return m, FP_ONE, fp_exp(fp_sub(mp, m))
    return mp, fp_exp(fp_sub(m, mp)), FP_ONE


def is_empty_partial(mp):
    return mp == FP_NEG_INF


class MergeState:
    """Running state of one slice: empty flag, m, l, O and the partials taken into it since it was last emptied."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.empty = True
        self.m = FP_NEG_INF
        self.l = FP_POS_ZERO
        self.output = [FP_POS_ZERO] * ELEMENTS
        self.taken = 0

    def partial(self, mp, lp, values):
        assert len(values) == ELEMENTS
        self.taken += 1
        if is_empty_partial(mp):
            return
        if self.empty:
            self.m = mp
            self.l = lp
            self.output = list(values)
            self.empty = False
            return
        maximum, a, b = merge_factors(self.m, mp)
        self.l = lane(a, self.l, b, lp)
        self.output = [lane(a, old, b, new) for old, new in zip(self.output, values)]
        self.m = maximum

    def ready_to_flush(self, count):
        return self.taken >= count

    def flush(self):
        """The 17 write-stream beats of a flush; the state is empty afterwards."""
        if self.empty:
            beats = [0] * DATA_BEATS + [stats_beat(FP_NEG_INF, FP_POS_ZERO)]
        else:
            beats = data_beats(self.output) + [stats_beat(self.m, self.l)]
        self.clear()
        return beats


# Beat packing

def pack_words(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & MASK32) << (32 * index)
    return value


def unpack_words(value, count=8):
    return [(value >> (32 * index)) & MASK32 for index in range(count)]


def data_beats(values):
    return [pack_words(values[BEAT_ELEMENTS * beat:BEAT_ELEMENTS * (beat + 1)]) for beat in range(DATA_BEATS)]


def stats_beat(m, l):
    return pack_words([m, l])


def header_beat(slice_number, m, l):
    return m | (l << 32) | ((slice_number & 7) << 64)


def partial_beats(slice_number, m, l, values):
    """Header and 16 data beats as they cross the partial link."""
    return [header_beat(slice_number, m, l)] + data_beats(values)


def write_tag(slice_number, kind, beat):
    return ((slice_number & 7) << 9) | ((kind & 1) << 8) | (beat & 0xFF)


# Block table and fabric

def table_entry(die, tile, ppage, valid=True):
    return (int(valid) << 31) | ((die & 3) << 25) | ((tile & 15) << 21) | (ppage & 0x1FFFFF)


def entry_valid(entry):
    return (entry >> 31) & 1 == 1


def page_address(entry):
    """Fabric byte address of request 0 of the page that the entry points at."""
    die = (entry >> 25) & 3
    tile = (entry >> 21) & 15
    ppage = entry & 0x1FFFFF
    return (die << 38) | (tile << 34) | (ppage << 13)


def request_address(entry, request):
    return page_address(entry) | ((request & 15) << 9)


def read_tag(leader, half, request):
    return ((leader & 7) << 5) | ((half & 1) << 4) | (request & 15)


def slice_request(entry, half, request):
    """The 32-bit req_data word that a leader sends to the top."""
    die = (entry >> 25) & 3
    tile = (entry >> 21) & 15
    ppage = entry & 0x1FFFFF
    return (die << 30) | (tile << 26) | (ppage << 5) | ((half & 1) << 4) | (request & 15)


def page_requests(entry, leader, half):
    """(fabric address, read tag) of the 16 requests of a page, in issue order."""
    return [(request_address(entry, request), read_tag(leader, half, request)) for request in range(PAGE_REQUESTS)]


def xorshift32(value):
    value ^= (value << 13) & MASK32
    value ^= value >> 17
    value ^= (value << 5) & MASK32
    return value


def fabric_word(address, beat, word):
    """Word `word` (0..7) of beat `beat` (0..15) of the fabric's answer to the request at `address`."""
    value = xorshift32(((address >> 9) ^ 0x6A09E667) & MASK32)
    value ^= ((((beat & 15) << 3) | (word & 7)) * 0x9E3779B1) & MASK32
    return xorshift32(value)


def fabric_beat(address, beat):
    return pack_words([fabric_word(address, beat, word) for word in range(8)])


def landing_row(request, beat):
    return request * REQUEST_BEATS + beat


def page_rows(entry):
    """The 256 write-stream beats of a page in write-out order (row 0..255)."""
    rows = []
    for row in range(PAGE_ROWS):
        request, beat = divmod(row, REQUEST_BEATS)
        rows.append(fabric_beat(request_address(entry, request), beat))
    return rows


# Descriptors

def descriptor(op, group=0, slice_number=0, index=0, payload=0):
    return ((op & 15) << 60) | ((group & 7) << 57) | ((slice_number & 7) << 48) | ((index & 0xFF) << 40) | (payload & MASK32)


def head_groups(register=HEAD_GROUP_RESET):
    return [(register >> (3 * slice_number)) & 7 for slice_number in range(SLICES)]


class Engine:
    """Transaction-level engine: what each descriptor and partial makes the engine do, in order.

    Descriptors and partials are given in the order in which the pins took them, a partial at its header, and
    a partial whose header was taken in the same cycle as a descriptor goes first. FLUSH and CLEAR wait in a
    queue of their slice: a FLUSH(c) takes the partials before it and, if they are fewer than c, the next ones
    up to c in all, and a CLEAR empties the state once the commands ahead of it are done.

    Events are tuples: ("request", address, tag), ("page", slice, half, rows) for every member,
    ("error", slice), ("flush", slice, beats), ("desc_error",).
    """

    def __init__(self, head_group=HEAD_GROUP_RESET):
        self.head_group = head_group
        self.tables = [[0] * 256 for _ in range(SLICES)]
        self.merge = [MergeState() for _ in range(SLICES)]
        self.commands = [[] for _ in range(SLICES)]
        self.fill_half = [0] * SLICES
        self.events = []

    def members(self, group):
        return [slice_number for slice_number, owner in enumerate(head_groups(self.head_group)) if owner == group]

    def descriptor(self, word):
        op = (word >> 60) & 15
        group = (word >> 57) & 7
        slice_number = (word >> 48) & 7
        index = (word >> 40) & 0xFF
        payload = word & MASK32
        members = self.members(group)

        if op in (DESC_PAGE, DESC_TABLE) and not members:
            self.events.append(("desc_error",))
            return
        if op == DESC_TABLE:
            for member in members:
                self.tables[member][index] = payload
            return
        if op == DESC_PAGE:
            self._page(members, payload & 0xFF)
            return
        if op == DESC_FLUSH:
            self.commands[slice_number].append(("flush", payload & 15))
            self._commands_due(slice_number)
            return
        if op == DESC_CLEAR:
            self.commands[slice_number].append(("clear", 0))
            self._commands_due(slice_number)
            return
        self.events.append(("desc_error",))

    def waiting_commands(self, slice_number):
        """FLUSH and CLEAR descriptors of the slice still waiting for partials or for a FLUSH ahead of them."""
        return len(self.commands[slice_number])

    def _commands_due(self, slice_number):
        state = self.merge[slice_number]
        queue = self.commands[slice_number]
        while queue:
            kind, count = queue[0]
            if kind == "clear":
                state.clear()
            elif state.ready_to_flush(count):
                self.events.append(("flush", slice_number, state.flush()))
            else:
                return
            queue.pop(0)

    def _page(self, members, index):
        leader = members[0]
        entries = [self.tables[member][index] for member in members]
        if not entry_valid(entries[0]):
            for member in members:
                self.events.append(("error", member))
            return
        half = self.fill_half[leader]
        self.fill_half[leader] ^= 1
        for address, tag in page_requests(entries[0], leader, half):
            self.events.append(("request", address, tag))
        rows = page_rows(entries[0])
        for member in members:
            self.events.append(("page", member, half, rows))

    def partial(self, slice_number, m, l, values):
        self.merge[slice_number].partial(m, l, values)
        self._commands_due(slice_number)


def constants_table():
    lines = ["k  j   T_k[j] (decimal)  T_k[j] (hex)"]
    for digit, table in enumerate(EXP_TABLES):
        for index, constant in enumerate(table):
            lines.append("%d %2d %11d  0x%08X" % (digit, index, constant, constant))
    return "\n".join(lines)


if __name__ == "__main__":
    if sys.argv[1:] == ["--constants"]:
        print(constants_table())
    else:
        print("usage: kvg_model.py --constants")
        sys.exit(1)
