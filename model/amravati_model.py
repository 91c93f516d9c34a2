import struct
from fractions import Fraction

# FORMATS
COORD_BITS = 20
COORD_MAX = (1 << COORD_BITS) - 1
HALF_FACE = 1 << 19
STEP_MAX = (1 << 19) - 1
DERIV_MAX = (1 << 26) - 1
ALIGN_MAX = (1 << 35) - 1
SQRT2_THRESHOLD = 741456

# ORIENTATION
# An orientation is (swap, mirror_u, mirror_v); packed as swap*4 + mu*2 + mv.
IDENTITY = (0, 0, 0)
NEG = (0, 1, 1)

# EDGES
U_LOW, U_HIGH, V_LOW, V_HIGH = 0, 1, 2, 3

# Face table: face -> (major axis, (axis, sign) of sc, (axis, sign) of tc)
FACE_TABLE = {
    0: (0, (2, -1), (1, -1)),
    1: (0, (2, +1), (1, -1)),
    2: (1, (0, +1), (2, +1)),
    3: (1, (0, +1), (2, -1)),
    4: (2, (0, +1), (1, -1)),
    5: (2, (0, -1), (1, -1)),
}

# Edge table: EDGE_TABLE[face][edge] = (neighbour face, (swap, mirror_u, mirror_v))
EDGE_TABLE = (
    ((4, (0, 0, 0)), (5, (0, 0, 0)), (2, (1, 0, 1)), (3, (1, 1, 0))),
    ((5, (0, 0, 0)), (4, (0, 0, 0)), (2, (1, 1, 0)), (3, (1, 0, 1))),
    ((1, (1, 0, 1)), (0, (1, 1, 0)), (5, (0, 1, 1)), (4, (0, 0, 0))),
    ((1, (1, 1, 0)), (0, (1, 0, 1)), (4, (0, 0, 0)), (5, (0, 1, 1))),
    ((1, (0, 0, 0)), (0, (0, 0, 0)), (2, (0, 0, 0)), (3, (0, 0, 0))),
    ((0, (0, 0, 0)), (1, (0, 0, 0)), (2, (0, 1, 1)), (3, (0, 1, 1))),
)


def pack_orient(orient):
    swap, mirror_u, mirror_v = orient
    return (swap << 2) | (mirror_u << 1) | mirror_v


def unpack_orient(value):
    return ((value >> 2) & 1, (value >> 1) & 1, value & 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sign_of(value):
    return -1 if value < 0 else 1


# REGISTER STATE

OKAY = 0
SLVERR = 2

ADDR_CONTROL = 0x000
ADDR_STATUS = 0x004
ADDR_SIZE_LOG2 = 0x008
ADDR_LEVELS = 0x00C
ADDR_MAX_ANISO = 0x010
ADDR_LOD_BIAS = 0x014
ADDR_FACE_BASE0 = 0x020


class SamplerState:
    """Sampler registers as seen over AXI4-Lite.

    Writes merge the strobed bytes into the value a read returns, then clamp
    the whole 32-bit merged value (unsigned, LOD_BIAS signed).
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.size_log2 = 0
        self.levels = 1
        self.max_aniso = 1
        self.lod_bias = 0
        self.face_base = [0] * 6
        self.update_busy = 0
        self.invalidate_requests = 0

    def _raw(self, address):
        if address == ADDR_SIZE_LOG2:
            return self.size_log2
        if address == ADDR_LEVELS:
            return self.levels
        if address == ADDR_MAX_ANISO:
            return self.max_aniso
        if address == ADDR_LOD_BIAS:
            return self.lod_bias & 0xFFFFFFFF
        if ADDR_FACE_BASE0 <= address < ADDR_FACE_BASE0 + 24 and address % 4 == 0:
            return self.face_base[(address - ADDR_FACE_BASE0) // 4]
        if address == ADDR_STATUS:
            return self.update_busy & 1
        return 0

    @staticmethod
    def mapped(address):
        if address in (ADDR_CONTROL, ADDR_STATUS, ADDR_SIZE_LOG2, ADDR_LEVELS,
                       ADDR_MAX_ANISO, ADDR_LOD_BIAS):
            return True
        return ADDR_FACE_BASE0 <= address < ADDR_FACE_BASE0 + 24 and address % 4 == 0

    def read(self, address):
        """Returns (data, resp)."""
        address &= 0xFFF
        if not self.mapped(address):
            return 0, SLVERR
        return self._raw(address), OKAY

    def write(self, address, data, strobe=0xF):
        """Returns resp. Unmapped addresses answer SLVERR and change nothing."""
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if not self.mapped(address):
            return SLVERR
        old = self._raw(address) if address != ADDR_STATUS else 0
        merged = 0
        for byte in range(4):
            source = data if (strobe >> byte) & 1 else old
            merged |= source & (0xFF << (8 * byte))
        if address == ADDR_CONTROL:
            if merged & 1:
                self.invalidate_requests += 1
        elif address == ADDR_STATUS:
            pass
        elif address == ADDR_SIZE_LOG2:
            self.size_log2 = min(merged, 12)
        elif address == ADDR_LEVELS:
            self.levels = clamp(merged, 1, 13)
        elif address == ADDR_MAX_ANISO:
            self.max_aniso = clamp(merged, 1, 16)
        elif address == ADDR_LOD_BIAS:
            self.lod_bias = clamp(to_signed(merged, 32), -15, 15)
        else:
            self.face_base[(address - ADDR_FACE_BASE0) // 4] = merged
        return OKAY


# FP32 DECODING

class Component:
    """Decoded FP32 value: sign (0/1), exponent, significand, NaN flag."""

    __slots__ = ("sign", "exponent", "significand", "nan")

    def __init__(self, word):
        word &= 0xFFFFFFFF
        self.sign = word >> 31
        self.exponent = (word >> 23) & 0xFF
        fraction = word & 0x7FFFFF
        self.nan = self.exponent == 255 and fraction != 0
        if self.exponent == 0 or self.nan:
            self.significand = 0
        elif self.exponent == 255:
            self.significand = 1 << 23
        else:
            self.significand = (1 << 23) | fraction
        if self.significand == 0:
            self.exponent = 0

    @property
    def key(self):
        if self.significand == 0:
            return 0
        return (self.exponent << 24) + self.significand

    def negated(self, negate):
        result = Component(0)
        result.sign = self.sign ^ (1 if negate else 0)
        result.exponent = self.exponent
        result.significand = self.significand
        result.nan = self.nan
        return result


def decode(word):
    return Component(word)


def reciprocal(major_significand):
    return ((1 << 47) - 1) // major_significand


def align(component, major_exponent):
    """A(c): the component aligned to the major component, signed."""
    if component.significand == 0:
        return 0
    shift = component.exponent - major_exponent + 8
    if shift >= 0:
        magnitude = component.significand << shift
    else:
        magnitude = component.significand >> (-shift)
    assert magnitude <= ALIGN_MAX
    return -magnitude if component.sign else magnitude


def derivative_scale(vector, major_exponent):
    """k of one derivative vector: the alignment stays below 2^35 at em + k."""
    top = max(component.exponent for component in vector)
    return max(0, top - major_exponent - 3)


def select(vector, axis_sign):
    axis, sign = axis_sign
    return vector[axis].negated(sign < 0)


# SETUP

class Footprint:
    """Descriptor handed from setup to the walker, with setup's intermediates."""

    def __init__(self):
        self.degenerate = False
        self.face = 0
        self.u = HALF_FACE
        self.v = HALF_FACE
        self.major_axis = 0
        self.reciprocal = 0
        self.qs = 0
        self.qt = 0
        self.du = [0, 0]
        self.dv = [0, 0]
        self.scale = [0, 0]
        self.es = [0, 0]
        self.et = [0, 0]
        self.length = [0, 0]
        self.major_vector = 0
        self.length_major = 0
        self.length_minor = 0
        self.count_unclamped = 1
        self.count = 1
        self.level_unclamped = 0
        self.level = 0
        self.step_u = 0
        self.step_v = 0
        self.half_u = 0
        self.half_v = 0
        self.p1 = None
        self.p2 = None

    def descriptor(self):
        return {
            "p1": self.p1,
            "p2": self.p2,
            "step_u": self.step_u,
            "step_v": self.step_v,
            "count": self.count,
            "level": self.level,
        }

    def __repr__(self):
        return ("Footprint(face=%d u=%d v=%d du=%s dv=%s L=%s N=%d level=%d "
                "step=(%d,%d) p1=%s p2=%s)" % (
                    self.face, self.u, self.v, self.du, self.dv, self.length,
                    self.count, self.level, self.step_u, self.step_v,
                    self.p1, self.p2))


def major_face(direction):
    """Major axis by key, ties x before y before z. Returns (axis, face)."""
    axis = 0
    for index in (1, 2):
        if direction[index].key > direction[axis].key:
            axis = index
    return axis, 2 * axis + direction[axis].sign


def face_coordinate(aligned, recip):
    """Returns (coordinate, q, Q) for sc or tc."""
    q = (abs(aligned) * recip) >> 33
    signed_q = -q if aligned < 0 else q
    coordinate = clamp(HALF_FACE + (-(q >> 3) if aligned < 0 else (q >> 3)), 0, COORD_MAX)
    return coordinate, q, signed_q


def face_derivative(aligned_d, signed_q, aligned_dma, recip, scale):
    """Returns (E, d) of one face-space derivative component."""
    error = aligned_d - ((signed_q * aligned_dma) >> 22)
    error = clamp(error, -ALIGN_MAX, ALIGN_MAX)
    derivative = clamp((error * recip) >> 32, -DERIV_MAX, DERIV_MAX)
    derivative = clamp(derivative << scale, -DERIV_MAX, DERIV_MAX)
    return error, derivative


def axis_length(du, dv):
    big = max(abs(du), abs(dv))
    small = min(abs(du), abs(dv))
    return big + ((3 * small) >> 3)


def probe_count(length_major, length_minor, max_aniso):
    if length_major == 0:
        unclamped = 1
    else:
        unclamped = 16
        for k in range(1, 17):
            if k * length_minor >= length_major:
                unclamped = k
                break
    return unclamped, min(unclamped, max_aniso)


def mip_level(length_minor, size_log2, levels, lod_bias):
    if length_minor == 0:
        unclamped = 0
    else:
        p = length_minor.bit_length() - 1
        shift = 19 - p
        mantissa = length_minor << shift if shift >= 0 else length_minor >> (-shift)
        r = 1 if mantissa >= SQRT2_THRESHOLD else 0
        unclamped = p + r + size_log2 - 24 + lod_bias
    level_max = min(levels - 1, size_log2)
    return unclamped, clamp(unclamped, 0, level_max)


def step_component(d, count):
    magnitude = min(abs(d) // (16 * count), STEP_MAX)
    return -magnitude if d < 0 else magnitude


def half_step(s):
    magnitude = abs(s) >> 1
    return -magnitude if s < 0 else magnitude


def setup(words9, state):
    """Footprint setup. words9 in the order dir_x, dir_y, dir_z, ddx_*, ddy_*."""
    fp = Footprint()
    direction = [decode(w) for w in words9[0:3]]
    derivs = [[decode(w) for w in words9[3:6]], [decode(w) for w in words9[6:9]]]
    for vector in derivs:
        for component in vector:
            if component.nan:
                component.significand = 0
                component.exponent = 0
                component.nan = False

    # DEGENERATE DIRECTION
    if any(c.nan for c in direction) or all(c.significand == 0 for c in direction):
        fp.degenerate = True
    else:
        axis, face = major_face(direction)
        fp.major_axis = axis
        fp.face = face
        major = direction[axis]
        recip = reciprocal(major.significand)
        fp.reciprocal = recip
        _, sc_sel, tc_sel = FACE_TABLE[face]

        # FACE COORDINATES
        sc = select(direction, sc_sel)
        tc = select(direction, tc_sel)
        fp.u, fp.qs, signed_qs = face_coordinate(align(sc, major.exponent), recip)
        fp.v, fp.qt, signed_qt = face_coordinate(align(tc, major.exponent), recip)

        # DERIVATIVES
        for index, vector in enumerate(derivs):
            scale = derivative_scale(vector, major.exponent)
            exponent = major.exponent + scale
            dsc = select(vector, sc_sel)
            dtc = select(vector, tc_sel)
            dma = vector[axis].negated(major.sign == 1)
            aligned_dma = align(dma, exponent)
            fp.scale[index] = scale
            fp.es[index], fp.du[index] = face_derivative(
                align(dsc, exponent), signed_qs, aligned_dma, recip, scale)
            fp.et[index], fp.dv[index] = face_derivative(
                align(dtc, exponent), signed_qt, aligned_dma, recip, scale)

    # LENGTHS AND COUNT
    fp.length = [axis_length(fp.du[i], fp.dv[i]) for i in (0, 1)]
    fp.major_vector = 0 if fp.length[0] >= fp.length[1] else 1
    fp.length_major = fp.length[fp.major_vector]
    fp.length_minor = fp.length[1 - fp.major_vector]
    fp.count_unclamped, fp.count = probe_count(fp.length_major, fp.length_minor,
                                               state.max_aniso)
    fp.level_unclamped, fp.level = mip_level(fp.length_minor, state.size_log2,
                                             state.levels, state.lod_bias)

    # STEP AND START POINTS
    dua = fp.du[fp.major_vector]
    dva = fp.dv[fp.major_vector]
    fp.step_u = step_component(dua, fp.count)
    fp.step_v = step_component(dva, fp.count)
    centre = (fp.face, fp.u, fp.v, IDENTITY)
    if fp.count % 2:
        fp.p1 = centre
        p2 = seam_step(*centre, -fp.step_u, -fp.step_v)
    else:
        fp.half_u = half_step(fp.step_u)
        fp.half_v = half_step(fp.step_v)
        fp.p1 = seam_step(*centre, fp.half_u, fp.half_v)
        p2 = seam_step(*centre, -fp.half_u, -fp.half_v)
    fp.p2 = (p2[0], p2[1], p2[2], compose(p2[3], NEG))
    return fp


# ORIENTATION AND ONE STEP

def orient_apply(orient, a, b):
    """T(a, b): swap, then negate the first and second as mirrored."""
    swap, mirror_u, mirror_v = orient
    if swap:
        a, b = b, a
    if mirror_u:
        a = -a
    if mirror_v:
        b = -b
    return a, b


def compose(outer, inner):
    """outer o inner (inner first)."""
    if outer[0]:
        return (inner[0] ^ 1, outer[1] ^ inner[2], outer[2] ^ inner[1])
    return (inner[0], outer[1] ^ inner[1], outer[2] ^ inner[2])


def position_transform(transform, a, b):
    swap, mirror_u, mirror_v = transform
    if swap:
        a, b = b, a
    if mirror_u:
        a = COORD_MAX - a
    if mirror_v:
        b = COORD_MAX - b
    return a, b


def seam_step(face, u, v, orient, step_u, step_v):
    """step((F, u, v, T), (wu, wv)) with a face-space vector."""
    nu = u + step_u
    nv = v + step_v
    u_edge = U_LOW if nu < 0 else (U_HIGH if nu > COORD_MAX else None)
    v_edge = V_LOW if nv < 0 else (V_HIGH if nv > COORD_MAX else None)
    if u_edge is None and v_edge is None:
        return (face, nu, nv, orient)
    if u_edge is not None:
        edge = u_edge
        a = nu & COORD_MAX
        if v_edge is None:
            b = nv
        else:
            b = 0 if v_edge == V_LOW else COORD_MAX
    else:
        edge = v_edge
        a = nu
        b = nv & COORD_MAX
    next_face, transform = EDGE_TABLE[face][edge]
    a, b = position_transform(transform, a, b)
    return (next_face, a, b, compose(transform, orient))


# EDGE TABLE FROM CUBE GEOMETRY

def _face_point(face, u, v):
    """3D point of face coordinates (u, v) in [0, 1] on the unit cube [-1, 1]^3."""
    axis, sc_sel, tc_sel = FACE_TABLE[face]
    point = [Fraction(0)] * 3
    point[axis] = Fraction(1 if face % 2 == 0 else -1)
    point[sc_sel[0]] = sc_sel[1] * (2 * u - 1)
    point[tc_sel[0]] = tc_sel[1] * (2 * v - 1)
    return point


def _face_coords(face, point):
    axis, sc_sel, tc_sel = FACE_TABLE[face]
    major = abs(point[axis])
    sc = sc_sel[1] * point[sc_sel[0]]
    tc = tc_sel[1] * point[tc_sel[0]]
    return ((sc / major + 1) / 2, (tc / major + 1) / 2)


def _continuous_transform(transform, a, b):
    swap, mirror_u, mirror_v = transform
    if swap:
        a, b = b, a
    if mirror_u:
        a = 1 - a
    if mirror_v:
        b = 1 - b
    return a, b


def derive_edge_entry(face, edge, table_faces=None):
    """Neighbour face and transform of one edge, by unfolding the cube across it.

    A point at distance delta past the edge in the face's plane folds onto
    the neighbour face at distance delta from the edge, along the neighbour
    face towards its centre. The transform must map the wrapped position of
    the step rule onto that folded point for every position along the edge.
    """
    axis, sc_sel, tc_sel = FACE_TABLE[face]
    normal = 1 if face % 2 == 0 else -1
    crossing = sc_sel if edge in (U_LOW, U_HIGH) else tc_sel
    high = edge in (U_HIGH, V_HIGH)
    outward = crossing[1] * (1 if high else -1)
    neighbour = 2 * crossing[0] + (0 if outward > 0 else 1)
    delta = Fraction(1, 16)
    candidates = []
    for code in range(8):
        transform = unpack_orient(code)
        good = True
        for along in (Fraction(1, 8), Fraction(5, 8), Fraction(7, 8)):
            # Edge point and the folded point on the neighbour
            if edge in (U_LOW, U_HIGH):
                edge_point = _face_point(face, Fraction(1 if high else 0), along)
            else:
                edge_point = _face_point(face, along, Fraction(1 if high else 0))
            folded = list(edge_point)
            folded[axis] = edge_point[axis] - normal * 2 * delta
            target = _face_coords(neighbour, folded)
            # Wrapped position as the step rule forms it
            wrapped = delta if high else 1 - delta
            if edge in (U_LOW, U_HIGH):
                a, b = wrapped, along
            else:
                a, b = along, wrapped
            if _continuous_transform(transform, a, b) != target:
                good = False
                break
        if good:
            candidates.append(transform)
    if len(candidates) != 1:
        raise ValueError("edge %d of face %d: %d transforms fit" % (edge, face, len(candidates)))
    return neighbour, candidates[0]


def derive_edge_table():
    return tuple(tuple(derive_edge_entry(f, e) for e in range(4)) for f in range(6))


def check_edge_table(table=EDGE_TABLE):
    """Compares a table with the geometric derivation. Returns a list of mismatches."""
    derived = derive_edge_table()
    mismatches = []
    for face in range(6):
        for edge in range(4):
            entry = (table[face][edge][0], tuple(table[face][edge][1]))
            if entry != derived[face][edge]:
                mismatches.append((face, edge, entry, derived[face][edge]))
    return mismatches


def edge_table_word(face):
    """tex_edge_table's 24-bit output: entry e at [6e+5:6e] = {face, swap, mu, mv}."""
    word = 0
    for edge in range(4):
        neighbour, transform = EDGE_TABLE[face][edge]
        word |= ((neighbour << 3) | pack_orient(transform)) << (6 * edge)
    return word


# WALK

class Probe:
    __slots__ = ("face", "u", "v", "level", "count", "last")

    def __init__(self, face, u, v, level, count, last):
        self.face = face
        self.u = u
        self.v = v
        self.level = level
        self.count = count
        self.last = last

    def astuple(self):
        return (self.face, self.u, self.v, self.level, self.count, self.last)

    def __repr__(self):
        return "Probe%r" % (self.astuple(),)


def walk(descriptor):
    """Probes of one footprint in walk order."""
    if isinstance(descriptor, Footprint):
        descriptor = descriptor.descriptor()
    count = descriptor["count"]
    level = descriptor["level"]
    step_u = descriptor["step_u"]
    step_v = descriptor["step_v"]
    halves = ((descriptor["p1"], (count + 1) // 2), (descriptor["p2"], count // 2))
    probes = []
    for start, length in halves:
        state = start
        for index in range(length):
            probes.append(Probe(state[0], state[1], state[2], level, count, 0))
            if index + 1 < length:
                wu, wv = orient_apply(state[3], step_u, step_v)
                state = seam_step(state[0], state[1], state[2], state[3], wu, wv)
    probes[-1].last = 1
    return probes


# TEXEL ADDRESSING

def level_offset(size_log2, level):
    return sum(4 ** max(size_log2 - k - 3, 0) for k in range(level))


def tap_coordinate(coordinate, side_log2):
    """Returns (tap a, tap b, weight) along one axis."""
    position = (coordinate << side_log2) - HALF_FACE
    first = position >> 20
    weight = (position >> 12) & 0xFF
    top = (1 << side_log2) - 1
    return clamp(first, 0, top), clamp(first + 1, 0, top), weight


def tag_set(tx, ty, face, level):
    bit = lambda value, index: (value >> index) & 1
    set0 = bit(tx, 1) ^ bit(tx, 3) ^ bit(ty, 2) ^ bit(face, 0) ^ bit(face, 2) ^ bit(level, 0)
    set1 = bit(tx, 1) ^ bit(tx, 2) ^ bit(ty, 1) ^ bit(ty, 3) ^ bit(face, 1) ^ bit(level, 1)
    return (set1 << 1) | set0


def texel_bank(xi, yi):
    return (((xi >> 2) & 1) << 2) | ((yi & 1) << 1) | ((xi >> 1) & 1)


class Taps:
    """tex_addr's outputs for one probe, plus texel coordinates for the filter."""

    def __init__(self):
        self.x = [0] * 4
        self.y = [0] * 4
        self.fx = 0
        self.fy = 0
        self.line_valid = [0] * 4
        self.line = [0] * 4
        self.line_set = [0] * 4
        self.tap_line = [0] * 4
        self.tap_bank = [0] * 4
        self.tap_row = [0] * 4
        self.tap_half = [0] * 4
        self.tap_tag_bank = [0] * 4
        self.tap_column = [0] * 4
        self.tap_texel_row = [0] * 4

    def __repr__(self):
        return "Taps(x=%s y=%s fx=%d fy=%d lines=%s valid=%s)" % (
            self.x, self.y, self.fx, self.fy, [hex(l) for l in self.line], self.line_valid)


def address(probe, state):
    """Taps, weights, lines per tag bank, sets and bank addresses of one probe.

    Taps are 0 (xa, ya), 1 (xb, ya), 2 (xa, yb), 3 (xb, yb). Line and set of
    a tag bank that no tap uses are 0.
    """
    face, u, v, level = probe.face, probe.u, probe.v, probe.level
    size_log2 = state.size_log2
    side_log2 = size_log2 - level
    xa, xb, fx = tap_coordinate(u, side_log2)
    ya, yb, fy = tap_coordinate(v, side_log2)
    taps = Taps()
    taps.fx = fx
    taps.fy = fy
    taps.x = [xa, xb, xa, xb]
    taps.y = [ya, ya, yb, yb]
    tiles_per_row = 1 << max(side_log2 - 3, 0)
    base = state.face_base[face] + level_offset(size_log2, level)
    for tap in range(4):
        x, y = taps.x[tap], taps.y[tap]
        tx, ty = x >> 3, y >> 3
        xi, yi = x & 7, y & 7
        line = (base + ty * tiles_per_row + tx) & 0xFFFFFFFF
        tag_bank = ((ty & 1) << 1) | (tx & 1)
        taps.tap_line[tap] = line
        taps.tap_tag_bank[tap] = tag_bank
        taps.tap_bank[tap] = texel_bank(xi, yi)
        taps.tap_row[tap] = (yi >> 1) & 3
        taps.tap_half[tap] = xi & 1
        taps.tap_column[tap] = xi
        taps.tap_texel_row[tap] = yi
        taps.line_valid[tag_bank] = 1
        taps.line[tag_bank] = line
        taps.line_set[tag_bank] = tag_set(tx, ty, face, level)
    return taps


# TEXTURE MEMORY

MASK32 = 0xFFFFFFFF


def texel(line, row, column, salt):
    h = (line * 0x9E3779B1 + (row * 8 + column) * 0x85EBCA77 + salt * 0xC2B2AE3D) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


def fill_beat(line, row, salt):
    beat = 0
    for column in range(8):
        beat |= texel(line, row, column, salt) << (32 * column)
    return beat


# FILTER AND ACCUMULATOR

def filter(texels, fx, fy):
    """Bilinear filter of four RGBA8 texels (taps 0..3). Returns four 24-bit channels."""
    weights = ((256 - fx) * (256 - fy), fx * (256 - fy), (256 - fx) * fy, fx * fy)
    channels = []
    for channel in range(4):
        total = 0
        for tap in range(4):
            total += weights[tap] * ((texels[tap] >> (8 * channel)) & 0xFF)
        channels.append(total)
    return channels


def rne_divide(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def accumulate(channel_list, count):
    """Sum of count probes' channels, normalized to UNORM16. Returns the 64-bit word."""
    assert len(channel_list) == count
    result = 0
    for channel in range(4):
        total = sum(probe[channel] for probe in channel_list)
        value = rne_divide(total * 257, count << 16)
        result |= value << (16 * channel)
    return result


# WHOLE SAMPLE

def probe_texels(taps, salt):
    return [texel(taps.tap_line[t], taps.tap_texel_row[t], taps.tap_column[t], salt)
            for t in range(4)]


def sample(words9, state, salt):
    """One footprint: nine FP32 words to the 64-bit UNORM16 result."""
    footprint = setup(words9, state)
    probes = walk(footprint.descriptor())
    channel_list = []
    for probe in probes:
        taps = address(probe, state)
        channel_list.append(filter(probe_texels(taps, salt), taps.fx, taps.fy))
    return accumulate(channel_list, footprint.count)


def sample_trace(words9, state, salt):
    """sample() with every intermediate, for debugging a mismatch."""
    footprint = setup(words9, state)
    probes = walk(footprint.descriptor())
    trace = {"footprint": footprint, "probes": []}
    channel_list = []
    for probe in probes:
        taps = address(probe, state)
        texels = probe_texels(taps, salt)
        channels = filter(texels, taps.fx, taps.fy)
        channel_list.append(channels)
        trace["probes"].append((probe, taps, texels, channels))
    trace["result"] = accumulate(channel_list, footprint.count)
    return trace


def float_word(value):
    """FP32 bit pattern of a Python float, for building test inputs only."""
    return struct.unpack("<I", struct.pack("<f", value))[0]
