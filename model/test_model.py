#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rtt_model import (Node, Ray, axis_frame, bf16_value, box_test, decode32, f32_bits, rd16, rne32_mul,
                       rne32_sub, ru16, scale_exponent, traverse, traverse_full_stack)

ONE = 0x3F800000
POS_INF = 0x7F800000

failures = 0
checks = 0


def check(name, got, expected):
    global failures, checks
    checks += 1
    if got == expected:
        print(f"  ok    {name}")
        return
    failures += 1
    show = (lambda v: hex(v)) if isinstance(expected, int) else repr
    print(f"  FAIL  {name}: got {show(got)}, expected {show(expected)}")


def node(origin, scale, base, children):
    """children: list of (type, low xyz, high xyz), padded with empty children."""
    children = children + [(0, (0, 0, 0), (0, 0, 0))] * (6 - len(children))
    return Node([f32_bits(v) for v in origin], list(scale), base,
                [c[0] for c in children], [list(c[1]) for c in children], [list(c[2]) for c in children])


def ray(origin, invdir, tmin=0.0, tmax=POS_INF, ident=1):
    origin_bits = [v if isinstance(v, int) else f32_bits(v) for v in origin]
    invdir_bits = [v if isinstance(v, int) else f32_bits(v) for v in invdir]
    tmax_bits = tmax if isinstance(tmax, int) else f32_bits(tmax)
    return Ray(origin_bits, invdir_bits, f32_bits(tmin), tmax_bits, ident)


def survivors(result, tmax_bits):
    internal, leaves = result.cull(tmax_bits)
    return sorted(internal + leaves, key=lambda c: (bf16_value(c.entry), c.index))


parser = argparse.ArgumentParser()
parser.add_argument("--break", dest="broken", action="store_true",
                    help="use one wrong expected value to show that the test can fail")
args = parser.parse_args()

# Check directed rounding to BF16
print("directed rounding")
check("RD16(1 + 2^-8)", rd16(decode32(0x3F808000)), 0x3F81 if args.broken else 0x3F80)
check("RU16(1 + 2^-8)", ru16(decode32(0x3F808000)), 0x3F81)
check("RD16(-(1 + 2^-8))", rd16(decode32(0xBF808000)), 0xBF81)
check("RU16(-(1 + 2^-8))", ru16(decode32(0xBF808000)), 0xBF80)
check("RD16(1.0) exact", rd16(decode32(ONE)), 0x3F80)
check("RD16(+tiny) = +0", rd16(decode32(0x00800000)._replace(exp=-200)), 0x0000)
check("RU16(+tiny) = 2^-126", ru16(decode32(0x00800000)._replace(exp=-200)), 0x0080)
check("RD16(-tiny) = -2^-126", rd16(decode32(0x80800000)._replace(exp=-200)), 0x8080)
check("RU16(-tiny) = -0", ru16(decode32(0x80800000)._replace(exp=-200)), 0x8000)
check("RD16(FP32 max) = BF16 max", rd16(decode32(0x7F7FFFFF)), 0x7F7F)
check("RU16(FP32 max) = +inf", ru16(decode32(0x7F7FFFFF)), 0x7F80)
check("RD16(-FP32 max) = -inf", rd16(decode32(0xFF7FFFFF)), 0xFF80)
check("RU16(-FP32 max) = -BF16 max", ru16(decode32(0xFF7FFFFF)), 0xFF7F)
check("RU16(subnormal) reads zero", ru16(decode32(0x00000001)), 0x0000)

# Check FP32 subtract and multiply
print("FP32 RNE")
check("(1+2^-12)^2 tie to even", rne32_mul(0x3F800800, 0x3F800800), 0x3F801000)
check("(1+2^-12)(1+3*2^-12) tie up", rne32_mul(0x3F800800, 0x3F801800), 0x3F802002)
check("1 - 2^-25 tie to even", rne32_sub(ONE, 0x33000000), ONE)
check("2^127 * 2 overflows", rne32_mul(0x7F000000, 0x40000000), POS_INF)
check("-4 * 2^126 overflows", rne32_mul(0xC0800000, 0x7E800000), 0xFF800000)
check("2^-100 * 2^-30 flushes", rne32_mul(0x0D800000, 0x30800000), 0x00000000)
check("-2^-100 * 2^-30 flushes to -0", rne32_mul(0x8D800000, 0x30800000), 0x80000000)
check("FTZ after rounding keeps 2^-126", rne32_mul(0x3F7FFFFE, 0x00800001), 0x00800000)
check("subnormal operand is zero", rne32_sub(ONE, 0x00000001), ONE)
check("1.5*2^-126 - 2^-126 flushes", rne32_sub(0x00C00000, 0x00800000), 0x00000000)
check("x - x = +0", rne32_sub(0xC0400000, 0xC0400000), 0x00000000)
check("-0 - +0 = -0", rne32_sub(0x80000000, 0x00000000), 0x80000000)

# Check scale exponent add
print("scale exponent")
check("1.5 * 2^0", scale_exponent(0x3FC00000, 127), 0x3FC00000)
check("1.5, e = 0 saturates to 2^-126", scale_exponent(0x3FC00000, 0), 0x00800000)
check("-1.5, e = 0 saturates to -2^-126", scale_exponent(0xBFC00000, 0), 0x80800000)
check("3.0, e = 0 keeps mantissa", scale_exponent(0x40400000, 0), 0x00C00000)
check("1.5, e = 254", scale_exponent(0x3FC00000, 254), 0x7F400000)
check("3.0, e = 254 saturates to inf", scale_exponent(0x40400000, 254), POS_INF)

# Check single-node box tests
print("box test")
wide = 255
result = box_test(node((0, 0, 0), (127, 127, 127), 100, [(1, (0, 0, 0), (8, 8, 8))]),
                  ray((4.0, 4.0, 4.0), (0x7E800000, 1.0, 1.0)))
check("invdir 2^126, offset -4: x axis wide",
      axis_frame(f32_bits(0.0), f32_bits(4.0), 0x7E800000, 127).kind, "wide")
check("invdir 2^126, offset -4: E", result.children[0].entry, 0xC080)
check("invdir 2^126, offset -4: X", result.children[0].exit, 0x4080)
check("invdir 2^126, offset -4: hit", result.children[0].hit, True)

result = box_test(node((0, 0, 0), (127, wide, wide), 100, [(1, (0, 0, 0), (8, 8, 8))]),
                  ray((8.0, 0.0, 0.0), (0xBF808000, 1.0, 1.0)))
check("negative halfway invdir: E from high plane, down", result.children[0].entry, 0xBD80)
check("negative halfway invdir: X from low plane, up", result.children[0].exit, 0x4101)

children = [(1, (4, 0, 0), (8, 8, 8)), (2, (0, 0, 0), (4, 8, 8)), (3, (5, 0, 0), (8, 8, 8)),
            (4, (0, 0, 0), (3, 8, 8)), (5, (4, 0, 0), (4, 8, 8))]
result = box_test(node((0, 0, 0), (127, wide, 127), 100, children),
                  ray((4.0, 0.0, -10.0), (POS_INF, 1.0, 1.0)))
check("infinite axis, planes at origin: survivors",
      [c.index for c in survivors(result, POS_INF)], [0, 1, 4])
check("infinite axis: E of a hit is the z entry", result.children[4].entry, 0x4120)
check("infinite axis: X of a hit is the z exit", result.children[4].exit, 0x4190)

children = [(1, (2, 0, 0), (2, 0, 0)), (2, (1, 0, 0), (1, 0, 0)), (3, (0, 0, 0), (1, 0, 0)),
            (4, (0, 0, 0), (0, 0, 0))]
result = box_test(node((2.0 ** -124, 0, 0), (1, wide, wide), 100, children),
                  ray((1.375 * 2.0 ** -124, 0.0, 0.0), (1.0, 1.0, 1.0)))
check("tiny sum: RD to +0", result.children[0].entry, 0x0000)
check("tiny sum: RU to 2^-126", result.children[0].exit, 0x0080)
check("tiny negative sum: RD to -2^-126", result.children[1].entry, 0x8080)
check("tiny negative sum: RU to -0", result.children[1].exit, 0x8000)
check("tiny sums: survivors", [c.index for c in survivors(result, POS_INF)], [2, 1, 0])

children = [(1, (0, 0, 0), (1, 0, 0)), (2, (1, 0, 0), (2, 0, 0)), (3, (2, 0, 0), (3, 0, 0))]
big_node = node((0, 0, 0), (254, wide, wide), 100, children)
result = box_test(big_node, ray((0.0, 0.0, 0.0), (1.0, 1.0, 1.0)))
check("e = 254: exit 2^127", result.children[0].exit, 0x7F00)
check("e = 254: exit overflows up to inf", result.children[1].exit, 0x7F80)
check("e = 254: entry overflows down to max", result.children[2].entry, 0x7F7F)
check("e = 254: tmax 2^127 culls the max entry",
      [c.index for c in survivors(result, 0x7F000000)], [0, 1])
check("step beyond BF16 max makes the axis wide",
      axis_frame(0, 0, 0x3FFFFFFF, 254).kind, "wide")

# Check drop and restart with replay
print("traversal")
full = (0, 0, 0), (255, 255, 255)
scene = {
    0: node((0, 0, 0), (127,) * 3, 1, [(0x80,) + full] * 5 + [(1,) + full]),
    1: node((0, 0, 0), (127,) * 3, 10, [(0x80,) + full] * 6),
}
for k in range(4):
    scene[2 + k] = node((0, 0, 0), (127,) * 3, 20 + k, [(1,) + full])
for k in range(6):
    scene[10 + k] = node((0, 0, 0), (127,) * 3, 30 + k, [(1,) + full])
probe = ray((-10.0, 100.5, 100.5), (1.0, POS_INF, POS_INF))
walk = traverse(scene, 0, probe)
check("restart: leaf order, replayed root leaf not sent",
      [leaf.node for leaf in walk.leaves], [6, 30, 31, 32, 33, 34, 35, 20, 21, 22, 23])
check("restart: visits", walk.visits, 13)
check("restart: drops", walk.drops, 1)
check("restart: restarts", walk.restarts, 1)
check("restart: replay path", [n for n, _ in walk.path[-2:]], [0, 5])
check("restart: same leaves as a full stack",
      sorted(leaf.node for leaf in walk.leaves), sorted(traverse_full_stack(scene, 0, probe)))

# Check a drop below the sixteenth level
chain = {}
for level in range(16):
    chain[level] = node((0, 0, 0), (127,) * 3, level + 1, [(0x80,) + full])
shift = 100
chain[16] = node((0, 0, 0), (127,) * 3, shift + 1, [(0x80,) + full] * 5 + [(1,) + full])
for number, item in scene.items():
    if number != 0:
        chain[shift + number] = Node(item.origin, item.scale, shift + item.child_base,
                                     item.types, item.low, item.high)
walk = traverse(chain, 0, probe)
check("trail error: leaves end before the dropped child",
      [leaf.node - shift for leaf in walk.leaves], [6, 30, 31, 32, 33, 34, 35, 20, 21, 22])
check("trail error: counted", walk.trail_errors, 1)
check("trail error: no restart", walk.restarts, 0)
check("trail error: visits", walk.visits, 27)

# Check hit answers lower tmax by the min rule
answers = {30: (1, f32_bits(500.0)), 31: (1, f32_bits(700.0)), 32: (0, f32_bits(1.0))}
walk = traverse(scene, 0, probe, lambda ident, leaf: answers.get(leaf, (0, 0)))
check("leaf results: tmax is the smallest hit", walk.tmax, f32_bits(500.0))

print(f"{'PASS' if failures == 0 else 'FAIL'}: {checks - failures} of {checks} checks passed")
sys.exit(1 if failures else 0)
