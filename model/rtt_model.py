# Caura-RTT reference model

import functools
import struct
from collections import namedtuple
from dataclasses import dataclass, field

F32_POS_INF = 0x7F800000
BF16_POS_INF = 0x7F80
BF16_NEG_INF = 0xFF80
EMIN = -126
EMAX = 127

STACK_ENTRIES = 8
TRAIL_LEVELS = 16
TYPE_EMPTY = 0x00
TYPE_INTERNAL = 0x80

# Exact value: (-1)^sign * mag * 2^exp, or an infinity when inf is set
Exact = namedtuple("Exact", "sign mag exp inf")


# Float views of bit patterns

def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


@functools.lru_cache(maxsize=None)
def bf16_value(bits):
    return f32_value((bits & 0xFFFF) << 16)


# Decode with DAZ

def decode32(bits):
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return Exact(sign, 0, 0, True)
    if biased == 0:
        return Exact(sign, 0, 0, False)
    return Exact(sign, fraction | 1 << 23, biased - 150, False)


@functools.lru_cache(maxsize=None)
def decode16(bits):
    sign = (bits >> 15) & 1
    biased = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if biased == 0xFF:
        return Exact(sign, 0, 0, True)
    if biased == 0:
        return Exact(sign, 0, 0, False)
    return Exact(sign, fraction | 1 << 7, biased - 134, False)


def is_inf32(bits):
    return (bits >> 23) & 0xFF == 0xFF


def is_inf16(bits):
    return (bits >> 7) & 0xFF == 0xFF


# Round an exact value to FP32 or BF16

def round_exact(value, width, mode):
    """mode is 'ne' (RNE with FTZ), 'dn' (toward -inf) or 'up' (toward +inf)."""
    fraction_bits = 23 if width == 32 else 7
    precision = fraction_bits + 1
    sign_bit = value.sign << (width - 1)
    inf_bits = sign_bit | 0xFF << fraction_bits
    max_bits = sign_bit | 0xFE << fraction_bits | ((1 << fraction_bits) - 1)
    min_normal_bits = sign_bit | 1 << fraction_bits
    if value.inf:
        return inf_bits
    if value.mag == 0:
        return sign_bit

    away = (mode == "up" and value.sign == 0) or (mode == "dn" and value.sign == 1)
    length = value.mag.bit_length()
    exponent = length - 1 + value.exp

    # tiny rule of directed rounding
    if mode != "ne" and exponent < EMIN:
        return min_normal_bits if away else sign_bit

    shift = length - precision
    if shift > 0:
        kept = value.mag >> shift
        rest = value.mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if mode == "ne":
            increment = rest > half or (rest == half and kept & 1)
        else:
            increment = rest != 0 and away
    else:
        kept = value.mag << -shift
        increment = False
    if increment:
        kept += 1
        if kept >> precision:
            kept >>= 1
            exponent += 1

    if exponent > EMAX:
        return inf_bits if (mode == "ne" or away) else max_bits

    # FTZ is decided on the rounded result
    if exponent < EMIN:
        return sign_bit
    return sign_bit | (exponent + 127) << fraction_bits | (kept & ((1 << fraction_bits) - 1))


def rd16(value):
    return round_exact(value, 16, "dn")


def ru16(value):
    return round_exact(value, 16, "up")


# FP32 subtract and multiply, RNE

def rne32_sub(a_bits, b_bits):
    a = decode32(a_bits)
    b = decode32(b_bits)
    if a.inf or b.inf:
        sign = a.sign if a.inf else b.sign ^ 1
        return sign << 31 | F32_POS_INF
    low = min(a.exp, b.exp)
    total = (-1) ** a.sign * (a.mag << (a.exp - low)) - (-1) ** b.sign * (b.mag << (b.exp - low))
    if total == 0:
        negative = a.mag == 0 and b.mag == 0 and a.sign == 1 and b.sign == 0
        return int(negative) << 31
    return round_exact(Exact(int(total < 0), abs(total), low, False), 32, "ne")


def rne32_mul(a_bits, b_bits):
    a = decode32(a_bits)
    b = decode32(b_bits)
    sign = a.sign ^ b.sign
    if a.inf or b.inf:
        return sign << 31 | F32_POS_INF
    return round_exact(Exact(sign, a.mag * b.mag, a.exp + b.exp, False), 32, "ne")


def scale_exponent(d_bits, e):
    """d * 2^(e-127) by exponent add, saturating to inf or to the smallest normal."""
    sign = d_bits >> 31
    biased = (d_bits >> 23) & 0xFF
    if biased == 0:
        return sign << 31
    total = biased + e - 127
    if total >= 255:
        return sign << 31 | F32_POS_INF
    if total <= 0:
        return sign << 31 | 1 << 23
    return sign << 31 | total << 23 | (d_bits & 0x7FFFFF)


def plane_sum(base16, q, step16):
    """Exact base + q * step, step finite. Returns an Exact."""
    base = decode16(base16)
    if base.inf:
        return base
    step = decode16(step16)
    step_mag = step.mag * q
    if base.mag == 0 and step_mag == 0:
        return Exact(0, 0, 0, False)
    low = min(base.exp, step.exp)
    total = (-1) ** base.sign * (base.mag << (base.exp - low)) + (-1) ** step.sign * (step_mag << (step.exp - low))
    return Exact(int(total < 0), abs(total), low, False)


# Node and ray records

@dataclass
class Node:
    origin: list            # FP32 bits of the reference point p, x y z
    scale: list             # biased scale exponents e, x y z
    child_base: int
    types: list             # six type bytes
    low: list               # low[i] = [qx, qy, qz]
    high: list

    def to_bytes(self):
        data = bytearray(64)
        for axis in range(3):
            data[4 * axis:4 * axis + 4] = self.origin[axis].to_bytes(4, "little")
            data[12 + axis] = self.scale[axis]
        data[16:20] = self.child_base.to_bytes(4, "little")
        data[20:26] = bytes(self.types)
        for child in range(6):
            for axis in range(3):
                data[28 + 6 * child + axis] = self.low[child][axis]
                data[31 + 6 * child + axis] = self.high[child][axis]
        return bytes(data)

    @classmethod
    def from_bytes(cls, data):
        origin = [int.from_bytes(data[4 * a:4 * a + 4], "little") for a in range(3)]
        scale = [data[12 + a] for a in range(3)]
        base = int.from_bytes(data[16:20], "little")
        types = list(data[20:26])
        low = [[data[28 + 6 * c + a] for a in range(3)] for c in range(6)]
        high = [[data[31 + 6 * c + a] for a in range(3)] for c in range(6)]
        return cls(origin, scale, base, types, low, high)


@dataclass
class Ray:
    origin: list            # FP32 bits
    invdir: list            # FP32 bits
    tmin: int
    tmax: int
    ident: int

    def to_bits(self):
        word = 0
        for axis in range(3):
            word |= self.origin[axis] << (32 * axis)
            word |= self.invdir[axis] << (96 + 32 * axis)
        word |= self.tmin << 192
        word |= (self.ident & 0xFFFFFF) << 224
        word |= self.tmax << 256
        return word


# Box test

AxisFrame = namedtuple("AxisFrame", "kind negative base_dn base_up step_dn step_up")


def axis_frame(p_bits, o_bits, d_bits, e):
    offset = rne32_sub(p_bits, o_bits)
    if is_inf32(offset) or e == 255:
        return AxisFrame("wide", False, 0, 0, 0, 0)

    if is_inf32(d_bits):
        kind = "inf"
        base = offset
        step = scale_exponent(0x3F800000, e)
    else:
        kind = "finite"
        base = rne32_mul(offset, d_bits)
        step = scale_exponent(d_bits, e)
        if is_inf32(base) or is_inf32(step):
            return AxisFrame("wide", False, 0, 0, 0, 0)

    base32 = decode32(base)
    step32 = decode32(step)
    step_dn = rd16(step32)
    step_up = ru16(step32)

    # A step beyond the largest BF16 would give 0 * inf on a zero plane, so the axis is wide.
    if is_inf16(step_dn) or is_inf16(step_up):
        return AxisFrame("wide", False, 0, 0, 0, 0)
    return AxisFrame(kind, d_bits >> 31 == 1, rd16(base32), ru16(base32), step_dn, step_up)


def axis_slab(frame, q_low, q_high):
    """Entry and exit distance of one axis as BF16 bits."""
    if frame.kind == "wide":
        return BF16_NEG_INF, BF16_POS_INF
    if frame.kind == "inf":
        rel_low = bf16_value(rd16(plane_sum(frame.base_dn, q_low, frame.step_dn)))
        rel_high = bf16_value(ru16(plane_sum(frame.base_up, q_high, frame.step_up)))
        entry = BF16_NEG_INF if rel_low <= 0 else BF16_POS_INF
        exit = BF16_POS_INF if rel_high >= 0 else BF16_NEG_INF
        return entry, exit
    q_entry, q_exit = (q_high, q_low) if frame.negative else (q_low, q_high)
    entry = rd16(plane_sum(frame.base_dn, q_entry, frame.step_dn))
    exit = ru16(plane_sum(frame.base_up, q_exit, frame.step_up))
    return entry, exit


@dataclass
class ChildResult:
    index: int
    type: int
    entry: int              # E, BF16 bits
    exit: int               # X, BF16 bits
    hit: bool
    near: float             # max(E, tmin16)


@dataclass
class BoxResult:
    child_base: int
    tmin16: int
    children: list

    def cull(self, tmax_bits):
        """Sorted survivors as (internal, leaves), lists of ChildResult."""
        tmax16 = bf16_value(ru16(decode32(tmax_bits)))
        alive = [c for c in self.children if c.hit and c.near <= tmax16]
        alive.sort(key=lambda c: (bf16_value(c.entry), c.index))
        internal = [c for c in alive if c.type & TYPE_INTERNAL]
        leaves = [c for c in alive if not c.type & TYPE_INTERNAL]
        return internal, leaves


def box_test(node_bytes, ray):
    node = node_bytes if isinstance(node_bytes, Node) else Node.from_bytes(node_bytes)
    frames = [axis_frame(node.origin[a], ray.origin[a], ray.invdir[a], node.scale[a]) for a in range(3)]
    tmin16 = rd16(decode32(ray.tmin))
    tmin_value = bf16_value(tmin16)

    children = []
    for index in range(6):
        entries = []
        exits = []
        for axis in range(3):
            entry, exit = axis_slab(frames[axis], node.low[index][axis], node.high[index][axis])
            entries.append(entry)
            exits.append(exit)

        # take the first of equal values so the zero sign is defined
        entry = max(entries, key=bf16_value)
        exit = min(exits, key=bf16_value)
        near = max(bf16_value(entry), tmin_value)
        hit = node.types[index] != TYPE_EMPTY and near <= bf16_value(exit)
        children.append(ChildResult(index, node.types[index], entry, exit, hit, near))
    return BoxResult(node.child_base, tmin16, children)


# Traversal

@dataclass
class LeafRecord:
    node: int
    type: int
    hit: int
    tmax: int


@dataclass
class TraversalResult:
    leaves: list = field(default_factory=list)
    visits: int = 0
    restarts: int = 0
    drops: int = 0
    trail_errors: int = 0
    tmax: int = 0
    max_near: float = float("-inf")
    path: list = field(default_factory=list)


def no_hit(ident, node):
    return 0, 0


def traverse(nodes, root, ray, answer=no_hit, boxes=None, visit_limit=1 << 20):
    """Walk one ray; nodes maps a node index to its 64 bytes or Node.

    boxes may carry box tests of this ray from an earlier walk.
    """
    result = TraversalResult(tmax=ray.tmax)
    boxes = {} if boxes is None else boxes
    node = root
    depth = 0
    trail = [0] * (TRAIL_LEVELS + 1)
    stack = []
    dropped = False
    drop_level = 0
    replay_level = 0

    def push(entry):
        nonlocal dropped, drop_level
        if len(stack) == STACK_ENTRIES:
            oldest = stack.pop(0)
            result.drops += 1
            dropped = True
            drop_level = max(drop_level, oldest[1])
        stack.append(entry)

    def clear_below(level):
        for deeper in range(level + 1, TRAIL_LEVELS + 1):
            trail[deeper] = 0

    while True:
        if result.visits >= visit_limit:
            raise RuntimeError(f"ray {ray.ident:#x}: no end after {visit_limit} visits")
        result.visits += 1
        result.path.append((node, depth))
        if node not in boxes:
            boxes[node] = box_test(nodes[node], ray)
        box = boxes[node]
        internal, leaves = box.cull(result.tmax)
        for child in internal + leaves:
            result.max_near = max(result.max_near, child.near)

        # send leaves unless replaying
        if depth >= replay_level:
            for child in leaves:
                leaf = box.child_base + child.index
                hit, new_tmax = answer(ray.ident, leaf)
                result.leaves.append(LeafRecord(leaf, child.type, hit, new_tmax))
                if hit and f32_value(new_tmax) < f32_value(result.tmax):
                    result.tmax = new_tmax

        # descend, pop, restart or finish
        count = len(internal)
        pick = trail[depth + 1] if depth + 1 <= TRAIL_LEVELS else 0
        if pick < count:
            for position in range(count - 1, pick, -1):
                push((box.child_base + internal[position].index, depth + 1))
            node = box.child_base + internal[pick].index
            depth += 1
        elif stack:
            node, depth = stack.pop()
            if depth <= TRAIL_LEVELS:
                trail[depth] = (trail[depth] + 1) & 7
                clear_below(depth)
            replay_level = 0
        elif dropped:
            if drop_level > TRAIL_LEVELS:
                result.trail_errors += 1
                break
            trail[drop_level] = (trail[drop_level] + 1) & 7
            clear_below(drop_level)
            replay_level = drop_level
            node = root
            depth = 0
            dropped = False
            drop_level = 0
            result.restarts += 1
        else:
            break
    return result


def traverse_full_stack(nodes, root, ray, boxes=None):
    """Leaves reached by a plain depth-first walk with an unbounded stack and no hits."""
    boxes = {} if boxes is None else boxes
    reached = []
    pending = [root]
    while pending:
        node = pending.pop()
        if node not in boxes:
            boxes[node] = box_test(nodes[node], ray)
        box = boxes[node]
        internal, leaves = box.cull(ray.tmax)
        reached.extend(box.child_base + c.index for c in leaves)
        pending.extend(box.child_base + c.index for c in reversed(internal))
    return reached
