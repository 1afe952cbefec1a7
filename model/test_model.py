"""Self-test of the reference model: python3 model/test_model.py (nonzero exit on failure)."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mti_model as M  # noqa: E402


def test_decoder():
    # corners 100, 200, 300 and shifts 2, 0, 1, worked by hand
    corrections = {1: [5, -3, 0], 2: [7] + [0] * 8, 3: [-4] + [0] * 29}
    block = M.LeafBlock(M.leaf_key(0x12345, 9), (100, 200, 300), (2, 0, 1), corrections)
    disp = block.decode()
    assert disp[0] == 100 and disp[8] == 200 and disp[44] == 300
    assert disp[4] == 170
    assert disp[30] == 188
    assert disp[34] == 250
    assert disp[2] == 142
    assert disp[6] == 185
    assert disp[1] == 113
    assert disp[3] == 156

    # the sum wraps modulo 2^11 in both directions
    up = M.LeafBlock(0, (2040, 2046, 10), (0, 0, 0), {1: [10, 0, 0], 2: [0] * 9, 3: [0] * 30})
    assert up.decode()[4] == 5
    down = M.LeafBlock(0, (3, 5, 1), (0, 0, 0), {1: [-10, 0, 0], 2: [0] * 9, 3: [0] * 30})
    assert down.decode()[4] == 2042

    word = block.pack()
    assert word & ((1 << 26) - 1) == (0x12345 << 6) | 9
    assert (word >> 26) & 0x7FF == 100 and (word >> 48) & 0x7FF == 300
    assert (word >> 59) & 7 == 2 and (word >> 65) & 7 == 1
    assert (word >> 68) & 0x3FF == 5 and (word >> 78) & 0x3FF == 0x3FD
    assert (word >> 98) & 0x3FF == 7 and (word >> 188) & 0x3FF == 0x3FC
    assert word >> 488 == 0
    assert M.LeafBlock.unpack(word) == block


def test_table():
    assert len(M.TABLE) == 128
    assert M.TABLE[0] == 2040 and M.TABLE[127] == 1026
    assert all(a >= b for a, b in zip(M.TABLE, M.TABLE[1:]))
    for det in range(1 << 15, 1 << 16):
        r0 = M.TABLE[(det >> 8) & 127]
        r1 = (r0 * ((1 << 27) - det * r0)) >> 20
        assert r1 * det <= 1 << 32


def count_hits(ray, disp):
    projection = M.Projection(ray)
    hits = []
    for n in range(4 ** ray.depth):
        points = M.project_leaf(projection, n, ray.depth, disp)
        for m in range(64):
            if M.micro_test(*M.micro_corners(points, m)).hit:
                hits.append(64 * n + m)
    return hits


def down_ray(u, v, depth, shift=3):
    return M.Ray(0, 0, depth, 2, M.T_MAX, (u, v, 300000), 0, 0, -(1 << 18), shift)


def test_watertight():
    disp = [1000] * 45

    # edge inside a leaf: (1,1)-(2,1) at depth 3 is shared by two micro-triangles
    ray = down_ray(1536, 1024, 3)
    assert len(count_hits(ray, disp)) == 1

    # diagonal edge inside a leaf, and an edge between two leaves at depth 1
    assert len(count_hits(down_ray(1536, 2560, 3), disp)) == 1
    assert len(count_hits(down_ray(16 * 1024 + 512, 32 * 1024, 1), disp)) == 1
    assert len(count_hits(down_ray(32 * 1024, 20 * 1024 + 512, 2), disp)) == 1

    # a vertex shared by six micro-triangles, and a leaf corner shared by six leaves' triangles
    assert len(count_hits(down_ray(3 * 1024, 2 * 1024, 3), disp)) == 1
    assert len(count_hits(down_ray(16 * 1024, 16 * 1024, 2), disp)) == 1

    # the same vertex under a sheared ray placed so that it projects exactly to (0, 0)
    sx, sy = 70001, -45678
    c = (3 * 1024, 2 * 1024, 1000 << 3)
    ow = 200000
    ou = c[0] + (-sx * (c[2] - ow)) // (1 << 18)
    ov = c[1] + (-sy * (c[2] - ow)) // (1 << 18)
    ray = M.Ray(0, 0, 3, 2, M.T_MAX, (ou, ov, ow), sx, sy, -(1 << 18), 3)
    x, y, _ = M.Projection(ray).vertex((3, 2), 1000)
    assert (x, y) == (0, 0)
    assert len(count_hits(ray, disp)) == 1


def test_micro_test():
    # one flat micro-triangle seen from above, both corner orders
    a, b, c = (-100, -100, 5000), (200, -100, 5000), (-100, 200, 5000)
    forward = M.micro_test(a, b, c)
    reverse = M.micro_test(a, c, b)
    assert forward.hit and reverse.hit
    assert 5000 - M.E_BOUND <= forward.t <= 5000 and forward.t == reverse.t
    assert forward.b1 == reverse.b2 and forward.b2 == reverse.b1
    assert not M.micro_test(a, b, (400, -100, 5000)).hit
    assert not M.micro_test((-100, -100, -5), (200, -100, -5), (-100, 200, -5)).hit


def test_words():
    ray = M.Ray(0xA5, 0xFEDCB, 3, 3, 123456, (-5, 8388607, -8388608), -1, 262143, -524288, 15)
    word = ray.pack()
    assert word >> 192 == 0
    assert (word >> 28) & 3 == 3 and (word >> 30) & 3 == 3
    assert (word >> 56) & 0xFFFFFF == 0xFFFFFB
    assert (word >> 168) & 0xFFFFF == 0x80000
    assert M.Ray.unpack(word) == ray

    hit = M.Hit(0x123456, 64 * 5 + 7, 5, 7, 16383, 1, (0, 0, 0))
    record = M.pack_record(ray, hit, fetched=True, timed_out=False)
    assert record & 0xFF == 0xA5 and (record >> 8) & 1 == 1
    assert (record >> 9) & 0xFFFFFF == 0x123456
    assert (record >> 33) & 0xFFFFF == 0xFEDCB
    assert (record >> 53) & 63 == 5 and (record >> 59) & 63 == 7
    assert (record >> 65) & 0x3FFF == 16383 and (record >> 79) & 0x3FFF == 1
    assert record >> 93 == 0b110
    assert M.pack_record(ray, None) >> 8 & ((1 << 25) - 1) == 0


def test_geometry():
    assert M.leaf_corners(0, 0) == M.ROOT
    assert M.leaf_corners(5, 2) == ((48, 0), (64, 0), (48, 16))
    assert M.leaf_corners(63, 3) == ((24, 24), (16, 24), (24, 16))
    assert M.vertex_index(8, 0) == 8 and M.vertex_index(0, 8) == 44
    assert M.MICRO_VERTICES[0] == (0, 1, 9)
    assert M.MICRO_VERTICES[63] == (27, 26, 20)


if __name__ == "__main__":
    for name, check in sorted(globals().items()):
        if name.startswith("test_") and callable(check):
            check()
            print(f"{name}: pass")
