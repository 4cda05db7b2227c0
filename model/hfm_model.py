"""Bit-exact reference model of the Murex-HFM height-field marcher."""

# FORMATS

TILE_CELLS = 32
ONE = 1024                      # Q6.10 one
UNORM_ONE = 65535               # UNORM16 code of a height of 1.0
W_INF = (1 << 27) - 1           # wide time, zero-direction axis
REC_ZERO_EXP = 31

STATUS_HIT = 0
STATUS_MISS = 1
STATUS_STEP_LIMIT = 2
STATUS_SLOT_INVALID = 3

RESET_SCALE = 0x1000
RESET_STEP_LIMIT = 1023

MIP_WORDS_PER_SLOT = 85


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rhe(value, shift):
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def unorm_height(code):
    """A UNORM16 height in 2^-10 units, to nearest. No code falls on a half."""
    quotient, remainder = divmod(code * ONE, UNORM_ONE)
    assert 2 * remainder != UNORM_ONE
    return quotient + (2 * remainder > UNORM_ONE)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def isqrt(value):
    if value <= 0:
        return 0
    root = 0
    bit = 1 << ((value.bit_length() + 1) & ~1)
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def quotient(numerator, divisor):
    """Root quotient in 2^-10 units, truncated toward zero; None when out of range."""
    if divisor == 0:
        return None
    if abs(numerator) * ONE >= 32768 * abs(divisor):
        return None
    magnitude = (abs(numerator) * ONE) // abs(divisor)
    if (numerator < 0) != (divisor < 0):
        return -magnitude
    return magnitude


# RECIPROCAL FORMAT

class Reciprocal:
    def __init__(self, code):
        self.code = code & 0xFFFF
        self.negative = bool(self.code >> 15)
        exponent = (self.code >> 10) & 0x1F
        self.zero = exponent == REC_ZERO_EXP
        self.exponent = min(exponent, 24)
        self.significand = 1024 + (self.code & 0x3FF)
        self.shift = 25 - self.exponent
        self.step0 = 0 if self.zero else rhe(ONE * self.significand, self.shift)

    def product(self, distance):
        value = rhe(distance * self.significand, self.shift)
        return -value if self.negative else value

    @property
    def direction(self):
        return -1 if self.negative else 1


def encode_reciprocal(direction_q):
    """Nearest reciprocal code for a Q6.10 direction component (used by the case generator)."""
    if direction_q == 0:
        return REC_ZERO_EXP << 10
    value = ONE / direction_q
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 15
    while magnitude >= 2.0 and exponent < 24:
        magnitude /= 2.0
        exponent += 1
    while magnitude < 1.0 and exponent > 0:
        magnitude *= 2.0
        exponent -= 1
    mantissa = int(round((magnitude - 1.0) * 1024))
    if mantissa >= 1024:
        mantissa = 0
        exponent += 1
    if exponent > 24:
        exponent = 24
        mantissa = 1023
    mantissa = max(0, min(1023, mantissa))
    return (sign << 15) | (exponent << 10) | mantissa


# PACKETS

def ray_packet(slot, tag, tlim, rec, direction, origin):
    value = 0
    value |= (slot & 3) << 173
    value |= (tag & 0x1FFF) << 160
    value |= (tlim & 0xFFFF) << 144
    value |= (rec[0] & 0xFFFF) << 128
    value |= (rec[1] & 0xFFFF) << 112
    value |= (rec[2] & 0xFFFF) << 96
    value |= (direction[0] & 0xFFFF) << 80
    value |= (direction[1] & 0xFFFF) << 64
    value |= (direction[2] & 0xFFFF) << 48
    value |= (origin[0] & 0xFFFF) << 32
    value |= (origin[1] & 0xFFFF) << 16
    value |= origin[2] & 0xFFFF
    return value


def config_packet(scale, valid, step_limit):
    return (1 << 175) | ((scale & 0xFFFF) << 159) | ((valid & 0xF) << 155) | ((step_limit & 0x3FF) << 145)


def hit_word(tag, status, t=0, point=(0, 0, 0)):
    return ((tag & 0x1FFF) << 67) | ((status & 7) << 64) | ((t & 0xFFFF) << 48) | \
        ((point[0] & 0xFFFF) << 32) | ((point[1] & 0xFFFF) << 16) | (point[2] & 0xFFFF)


def decode_ray(packet):
    field = lambda low: signed(packet >> low, 16)
    return {
        "slot": (packet >> 173) & 3,
        "tag": (packet >> 160) & 0x1FFF,
        "tlim": field(144),
        "rec": ((packet >> 128) & 0xFFFF, (packet >> 112) & 0xFFFF, (packet >> 96) & 0xFFFF),
        "dir": (field(80), field(64), field(48)),
        "org": (field(32), field(16), field(0)),
    }


# MEMORY IMAGE

class Memory:
    """Height words as the fill port writes them; slot-local views for the march."""

    def __init__(self):
        self.corner = {}
        self.mip = {}

    def fill(self, address, data):
        if (address >> 12) & 1:
            slot = (address >> 7) & 3
            index = address & 0x7F
            if index < MIP_WORDS_PER_SLOT:
                self.mip[(slot, index)] = data
        else:
            slot = (address >> 10) & 3
            self.corner[(slot, (address >> 5) & 31, address & 31)] = data

    def corner_word(self, slot, x, y):
        return self.corner.get((slot, y, x), 0)

    def block_max(self, slot, level, bx, by):
        gx, gy = bx >> 1, by >> 1
        if level == 1:
            index = gy * 8 + gx
        elif level == 2:
            index = 64 + gy * 4 + gx
        elif level == 3:
            index = 80 + gy * 2 + gx
        else:
            index = 84
        word = self.mip.get((slot, index), 0)
        lane = (by & 1) * 2 + (bx & 1)
        return (word >> (16 * lane)) & 0xFFFF, index


# CELL SOLVE

def position(origin, direction, t):
    return origin + rhe(direction * t, 10)


def solve_cell(ray, cell_x, cell_y, t0, t1, word):
    ox, oy, oz = ray["org_h"]
    dx, dy, dz = ray["dir_h"]
    u0 = sat16(position(ox, dx, t0) - ONE * cell_x)
    v0 = sat16(position(oy, dy, t0) - ONE * cell_y)
    z0 = sat16(position(oz, dz, t0))
    span = t1 - t0

    h00, h10, h01, h11 = [unorm_height((word >> (16 * k)) & 0xFFFF) for k in range(4)]
    a_slope = h10 - h00
    b_slope = h01 - h00
    c_twist = h00 - h10 - h01 + h11

    a = saturate(rhe(-c_twist * (dx * dy), 20), 24)
    b = saturate(rhe((dz << 20) - ((a_slope * dx + b_slope * dy) << 10)
                     - c_twist * (u0 * dy + v0 * dx), 20), 24)
    c = saturate(rhe(((z0 - h00) << 20) - ((a_slope * u0 + b_slope * v0) << 10)
                     - c_twist * (u0 * v0), 20), 24)

    if c <= 0:
        return 0
    discriminant = b * b - 4 * a * c
    if discriminant < 0:
        return None
    root = isqrt(discriminant)
    q2 = -(b + root) if b >= 0 else -(b - root)
    candidates = []
    if q2 != 0:
        candidates.append(quotient(2 * c, q2))
    if a != 0:
        candidates.append(quotient(q2, 2 * a))
    valid = [s for s in candidates if s is not None and 0 <= s <= span]
    return min(valid) if valid else None


# SLAB OPERATION

def slab(ray, scale):
    """The solver's slab pass: scaled z, slab times and the initial march state."""
    ox, oy, oz = ray["org"]
    dx, dy, dz = ray["dir"]
    oz_h = sat16(rhe(oz * scale, 12))
    dz_h = sat16(rhe(dz * scale, 12))
    recs = [Reciprocal(ray["rec"][0]), Reciprocal(ray["rec"][1])]
    origin = [ox, oy]
    low, high, cell = [], [], []
    for axis in range(2):
        rec = recs[axis]
        if rec.zero:
            inside = 0 <= origin[axis] < TILE_CELLS * ONE
            low.append(-W_INF if inside else W_INF)
            high.append(W_INF if inside else -W_INF)
            cell.append((origin[axis] >> 10) & 31 if inside else 0)
        else:
            p0 = rec.product(0 - origin[axis])
            p1 = rec.product(TILE_CELLS * ONE - origin[axis])
            low.append(min(p0, p1))
            high.append(max(p0, p1))
            cell.append(0)
    t_in = max(low[0], low[1], 0)
    t_end = min(high[0], high[1], ray["tlim"])
    miss = t_in >= t_end
    return {"oz_h": oz_h, "dz_h": dz_h, "miss": miss, "t_in": t_in, "t_end": t_end, "bound": high, "cell": cell}


def hit_point(ray_h, t):
    """The hit point, as the hit unit computes it."""
    (ox, oy, oz_h), (dx, dy, dz_h) = ray_h["org_h"], ray_h["dir_h"]
    return (sat16(position(ox, dx, t)), sat16(position(oy, dy, t)), sat16(position(oz_h, dz_h, t)))


# RAY MARCH

class RayResult:
    def __init__(self, tag, status, t=0, point=(0, 0, 0)):
        self.tag = tag
        self.status = status
        self.t = t
        self.point = point
        self.tests = 0
        self.solves = 0
        self.mip_reads = 0
        self.trace = []

    def word(self):
        return hit_word(self.tag, self.status, self.t, self.point)


def march(memory, ray, slot_valid, scale, step_limit, trace=False):
    tag = ray["tag"]
    slot = ray["slot"]
    if not (slot_valid >> slot) & 1:
        return RayResult(tag, STATUS_SLOT_INVALID)

    ox, oy, oz = ray["org"]
    dx, dy, dz = ray["dir"]
    entry = slab(ray, scale)
    oz_h, dz_h = entry["oz_h"], entry["dz_h"]
    ray = dict(ray, org_h=(ox, oy, oz_h), dir_h=(dx, dy, dz_h))
    recs = [Reciprocal(ray["rec"][0]), Reciprocal(ray["rec"][1])]
    result = RayResult(tag, STATUS_MISS)
    if entry["miss"]:
        return result
    t_cur = entry["t_in"]
    t_end = entry["t_end"]
    cell = list(entry["cell"])
    high = entry["bound"]

    bound = [high[0], high[1]]
    level = 5
    steps = step_limit
    buffers = {1: None, 2: None}

    def descend():
        nonlocal level
        for axis in range(2):
            rec = recs[axis]
            if rec.zero:
                continue
            near = 0 if rec.direction > 0 else 1
            candidate = bound[axis] - (rec.step0 << (level - 1))
            bit = 1 << (level - 1)
            if candidate > t_cur:
                bound[axis] = candidate
                chosen = near
            else:
                chosen = 1 - near
            cell[axis] = (cell[axis] & ~bit) | (chosen << (level - 1))
        level -= 1

    def advance():
        """Returns False when the ray leaves the tile or its clipped range."""
        nonlocal level, t_cur
        t_min = min(bound[0], bound[1])
        if t_min >= t_end:
            return False
        stepped = [bound[axis] == t_min for axis in range(2)]
        t_cur = t_min
        for axis in range(2):
            if not stepped[axis]:
                continue
            rec = recs[axis]
            block = (cell[axis] >> level) + rec.direction
            if block < 0 or block >= (1 << (5 - level)):
                return False
            cell[axis] = block << level
            bound[axis] += rec.step0 << level
        if level < 4:
            crossed = False
            for axis in range(2):
                near = 0 if recs[axis].direction > 0 else 1
                if stepped[axis] and ((cell[axis] >> level) & 1) == near:
                    crossed = True
            if crossed:
                for axis in range(2):
                    rec = recs[axis]
                    if rec.zero:
                        continue
                    near = 0 if rec.direction > 0 else 1
                    if ((cell[axis] >> level) & 1) == near:
                        bound[axis] += rec.step0 << level
                level += 1
        return True

    descend()
    while True:
        t_exit = min(bound[0], bound[1], t_end)
        if trace:
            result.trace.append((level, cell[0], cell[1], t_cur, t_exit))
        if steps == 0:
            result.status = STATUS_STEP_LIMIT
            return result
        steps -= 1
        if level >= 1:
            result.tests += 1
            block_max, index = memory.block_max(slot, level, cell[0] >> level, cell[1] >> level)
            if level <= 2:
                group = index
                if buffers[level] != group:
                    buffers[level] = group
                    result.mip_reads += 1
            t_select = t_cur if dz_h >= 0 else t_exit
            z_full = oz_h * ONE + dz_h * t_select
            if z_full * UNORM_ONE > block_max << 20:
                if not advance():
                    return result
            else:
                descend()
        else:
            result.solves += 1
            word = memory.corner_word(slot, cell[0], cell[1])
            root = solve_cell(ray, cell[0], cell[1], t_cur, t_exit, word)
            if root is not None:
                t_hit = t_cur + root
                point = hit_point(ray, t_hit)
                result.status = STATUS_HIT
                result.t = t_hit
                result.point = point
                return result
            if not advance():
                return result


# BLOCK

class Marcher:
    """Packets in acceptance order; hits are independent of timing except for their order."""

    def __init__(self):
        self.memory = Memory()
        self.reset()

    def reset(self):
        self.slot_valid = 0
        self.scale = RESET_SCALE
        self.step_limit = RESET_STEP_LIMIT

    def fill(self, address, data):
        self.memory.fill(address, data)

    def packet(self, value):
        if (value >> 175) & 1:
            self.scale = (value >> 159) & 0xFFFF
            self.slot_valid = (value >> 155) & 0xF
            self.step_limit = (value >> 145) & 0x3FF
            return None
        ray = decode_ray(value)
        return march(self.memory, ray, self.slot_valid, self.scale, self.step_limit)
