"""Bit-exact reference model of the micro-triangle intersector.

Geometry, leaf block decoder, shared projection, micro-triangle test,
footprint test, traversal step count and the brute-force closest hit,
with encoders for ray words, leaf blocks and hit records.
"""

from dataclasses import dataclass, field

GRID = 1024
E_BOUND = 2048
T_MAX = (1 << 24) - 1
ROOT = ((0, 0), (64, 0), (0, 64))
VIRTUAL_PARENT = ((0, 0), (128, 0), (0, 128))


class SpecificationFault(Exception):
    """A property that the plan guarantees did not hold."""


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    if value < -(1 << (bits - 1)) or value >= (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise SpecificationFault(f"{name} = {value} exceeds {bits}-bit signed")


# subdivision and leaf geometry

def midpoint(p, q):
    return ((p[0] + q[0]) // 2, (p[1] + q[1]) // 2)


def subdivide(tri):
    a, b, c = tri
    ab, bc, ca = midpoint(a, b), midpoint(b, c), midpoint(c, a)
    return ((a, ab, ca), (ab, b, bc), (ca, bc, c), (bc, ca, ab))


def descend(tri, digits):
    for digit in digits:
        tri = subdivide(tri)[digit]
    return tri


def leaf_digits(n, depth):
    return [(n >> (2 * (depth - level))) & 3 for level in range(1, depth + 1)]


def leaf_corners(n, depth):
    if not 0 <= n < 4 ** depth:
        raise ValueError(f"leaf {n} does not exist at depth {depth}")
    return descend(ROOT, leaf_digits(n, depth))


def vertex_index(a, b):
    return 9 * b - b * (b - 1) // 2 + a


LATTICE = [(a, b) for b in range(9) for a in range(9 - b)]
assert all(vertex_index(a, b) == k for k, (a, b) in enumerate(LATTICE))


def micro_local(m):
    return descend(((0, 0), (8, 0), (0, 8)), [(m >> 4) & 3, (m >> 2) & 3, m & 3])


MICRO_VERTICES = [tuple(vertex_index(a, b) for a, b in micro_local(m)) for m in range(64)]


def lattice_grid(corners, a, b):
    (ai, aj), (bi, bj), (ci, cj) = corners
    i = 8 * ai + a * (bi - ai) + b * (ci - ai)
    j = 8 * aj + a * (bj - aj) + b * (cj - aj)
    if i % 8 or j % 8:
        raise SpecificationFault("leaf lattice point is not on the grid")
    return i // 8, j // 8


def leaf_grid_points(n, depth):
    corners = leaf_corners(n, depth)
    return [lattice_grid(corners, a, b) for a, b in LATTICE]


# leaf block

def vertex_level(a, b):
    for level, step in enumerate((8, 4, 2)):
        if a % step == 0 and b % step == 0:
            return level
    return 3


def edge_parents(a, b, level):
    half = 8 >> level
    step = 2 * half
    if a % step and b % step == 0:
        return (a - half, b), (a + half, b)
    if a % step == 0 and b % step:
        return (a, b - half), (a, b + half)
    return (a - half, b + half), (a + half, b - half)


LEVEL_VERTICES = {
    level: [
        (vertex_index(a, b),) + tuple(vertex_index(*p) for p in edge_parents(a, b, level))
        for a, b in LATTICE if vertex_level(a, b) == level
    ]
    for level in (1, 2, 3)
}
assert [len(LEVEL_VERTICES[level]) for level in (1, 2, 3)] == [3, 9, 30]


@dataclass
class LeafBlock:
    key: int
    corners: tuple
    shifts: tuple
    corrections: dict = field(default_factory=dict)

    def decode(self):
        disp = [None] * 45
        disp[0], disp[8], disp[44] = self.corners
        for level in (1, 2, 3):
            shift = self.shifts[level - 1]
            for (k, p1, p2), corr in zip(LEVEL_VERTICES[level], self.corrections[level]):
                disp[k] = (((disp[p1] + disp[p2]) >> 1) + (corr << shift)) % 2048
        return disp

    def pack(self):
        word = unsigned(self.key, 26)
        for position, d in zip((26, 37, 48), self.corners):
            word |= unsigned(d, 11) << position
        for position, shift in zip((59, 62, 65), self.shifts):
            word |= unsigned(shift, 3) << position
        position = 68
        for level in (1, 2, 3):
            for corr in self.corrections[level]:
                word |= unsigned(corr, 10) << position
                position += 10
        assert position == 488
        return word

    @classmethod
    def unpack(cls, word):
        corners = tuple((word >> p) & 0x7FF for p in (26, 37, 48))
        shifts = tuple((word >> p) & 7 for p in (59, 62, 65))
        corrections = {}
        position = 68
        for level, count in ((1, 3), (2, 9), (3, 30)):
            corrections[level] = [signed(word >> (position + 10 * i), 10) for i in range(count)]
            position += 10 * count
        return cls(word & ((1 << 26) - 1), corners, shifts, corrections)


def encode_leaf(key, targets, shifts=None):
    """Leaf block whose decode is nearest to targets (exact when the residuals fit)."""
    disp = [None] * 45
    disp[0], disp[8], disp[44] = targets[0], targets[8], targets[44]
    chosen = []
    corrections = {}
    for level in (1, 2, 3):
        residuals = []
        for k, p1, p2 in LEVEL_VERTICES[level]:
            mean = (disp[p1] + disp[p2]) >> 1
            residuals.append((targets[k] - mean + 1024) % 2048 - 1024)
        if shifts is None:
            shift = 0
            while not all(-(512 << shift) <= r <= (511 << shift) for r in residuals):
                shift += 1
        else:
            shift = shifts[level - 1]
        values = []
        for (k, p1, p2), residual in zip(LEVEL_VERTICES[level], residuals):
            corr = max(-512, min(511, (residual + ((1 << shift) >> 1)) >> shift))
            values.append(corr)
            disp[k] = (((disp[p1] + disp[p2]) >> 1) + (corr << shift)) % 2048
        corrections[level] = values
        chosen.append(shift)
    return LeafBlock(key, (targets[0], targets[8], targets[44]), tuple(chosen), corrections)


def leaf_key(base, n):
    return (base << 6) | n


def cache_index(key):
    return key & 0xFF


# ray word

@dataclass
class Ray:
    tag: int
    base: int
    depth: int
    kz: int
    tmax: int
    origin: tuple
    sx: int
    sy: int
    sz: int
    shift: int

    def pack(self):
        word = unsigned(self.tag, 8)
        word |= unsigned(self.base, 20) << 8
        word |= unsigned(self.depth, 2) << 28
        word |= unsigned(self.kz, 2) << 30
        word |= unsigned(self.tmax, 24) << 32
        for position, value in zip((56, 80, 104), self.origin):
            word |= unsigned(value, 24) << position
        for position, value in zip((128, 148, 168), (self.sx, self.sy, self.sz)):
            word |= unsigned(value, 20) << position
        word |= unsigned(self.shift, 4) << 188
        return word

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFF, (word >> 8) & 0xFFFFF, (word >> 28) & 3, (word >> 30) & 3,
                   (word >> 32) & 0xFFFFFF,
                   tuple(signed(word >> p, 24) for p in (56, 80, 104)),
                   signed(word >> 128, 20), signed(word >> 148, 20), signed(word >> 168, 20),
                   (word >> 188) & 0xF)


# shared projection

AXES = {0: (1, 2, 0), 1: (2, 0, 1), 2: (0, 1, 2), 3: (0, 1, 2)}


class Projection:
    def __init__(self, ray):
        self.ray = ray
        self.kx, self.ky, self.kz = AXES[ray.kz]
        origin = ray.origin
        self.kx_const = ray.sx * origin[self.kz] - (origin[self.kx] << 18)
        self.ky_const = ray.sy * origin[self.kz] - (origin[self.ky] << 18)
        self.kz_const = -(ray.sz * origin[self.kz])
        check_width(self.kx_const, 45, "Kx")
        check_width(self.ky_const, 45, "Ky")
        check_width(self.kz_const, 44, "Kz")

    def point(self, c):
        ray = self.ray
        x = (c[self.kx] << 18) - ray.sx * c[self.kz] + self.kx_const
        y = (c[self.ky] << 18) - ray.sy * c[self.kz] + self.ky_const
        z = ray.sz * c[self.kz] + self.kz_const
        check_width(x, 48, "X")
        check_width(y, 48, "Y")
        check_width(z, 48, "Z")
        return sat(x >> 22, 16), sat(y >> 22, 16), sat(z >> 14, 24)

    def vertex(self, grid, d):
        return self.point((grid[0] * GRID, grid[1] * GRID, d << self.ray.shift))


# micro-triangle test

TABLE = [(1 << 26) // ((1 << 15) + 256 * i + 128) for i in range(128)]


def owns_edge(ex, ey):
    return ey > 0 or (ey == 0 and ex < 0)


@dataclass
class TileResult:
    hit: bool
    t: int = 0
    b1: int = 0
    b2: int = 0


def micro_test(pa, pb, pc):
    xa, ya, za = pa
    xb, yb, zb = pb
    xc, yc, zc = pc

    u = xc * yb - yc * xb
    v = xa * yc - ya * xc
    w = xb * ya - yb * xa
    det = u + v + w
    if det == 0:
        return TileResult(False)

    edges = ((xc - xb, yc - yb), (xa - xc, ya - yc), (xb - xa, yb - ya))
    for value, (ex, ey) in zip((u, v, w), edges):
        if value == 0:
            if not owns_edge(ex, ey):
                return TileResult(False)
        elif (value > 0) != (det > 0):
            return TileResult(False)

    if det < 0:
        u, v, w, det = -u, -v, -w, -det

    leading = det.bit_length() - 1
    if leading >= 15:
        u, v, w, det = (value >> (leading - 15) for value in (u, v, w, det))
    else:
        u, v, w, det = (value << (15 - leading) for value in (u, v, w, det))
    u, v, w = u & 0xFFFF, v & 0xFFFF, w & 0xFFFF
    assert (1 << 15) <= det < (1 << 16)

    r0 = TABLE[(det >> 8) & 127]
    e = (1 << 27) - det * r0
    assert 0 < e < (1 << 27)
    r1 = (r0 * e) >> 20
    assert r1 < (1 << 18)

    t_n = u * za + v * zb + w * zc
    check_width(t_n, 42, "T_n")
    t_full = (t_n * r1) >> 32
    if not 0 <= t_full <= T_MAX:
        return TileResult(False)
    return TileResult(True, t_full, min((v * r1) >> 18, 16383), min((w * r1) >> 18, 16383))


def could_contain_origin(pa, pb, pc):
    """Cheap reject used by the brute force: the exact test never passes when this is false."""
    xs = (pa[0], pb[0], pc[0])
    ys = (pa[1], pb[1], pc[1])
    return min(xs) <= 0 <= max(xs) and min(ys) <= 0 <= max(ys)


# leaf test as a tile sees it

def project_leaf(projection, n, depth, disp):
    return [projection.vertex(grid, d) for grid, d in zip(leaf_grid_points(n, depth), disp)]


def micro_corners(points, m):
    return tuple(points[k] for k in MICRO_VERTICES[m])


# footprint test

def footprint_box(projection, tri):
    points = [projection.vertex(p, d) for p in tri for d in (0, 2047)]
    xs, ys, zs = zip(*points)
    return min(xs), max(xs), min(ys), max(ys), min(zs), max(zs)


def footprint_passes(box, tmax):
    x_lo, x_hi, y_lo, y_hi, z_lo, z_hi = box
    return (x_lo <= 0 <= x_hi and y_lo <= 0 <= y_hi
            and z_hi >= -E_BOUND and z_lo - E_BOUND <= tmax)


def ancestors(n, depth):
    """Triangles tested on the way to leaf n: the base triangle, then one per level 1..depth, the leaf last."""
    digits = leaf_digits(n, depth)
    return [descend(ROOT, digits[:level]) for level in range(0, depth + 1)]


# traversal

def traverse(ray, tmax):
    """Node steps and the leaves popped, in order, with tmax held constant."""
    projection = Projection(ray)
    # the first step tests the base triangle itself, as child 0 of a virtual parent
    stack = [(-2, [], 0b0001)]
    node_steps = 0
    leaves = []
    while stack:
        level, path, mask = stack[-1]
        child = (mask & -mask).bit_length() - 1
        mask &= ~(1 << child)
        if mask:
            stack[-1] = (level, path, mask)
        else:
            stack.pop()
        node = path + [child] if level >= 0 else []
        if level + 1 == ray.depth:
            leaves.append(sum(c << (2 * (ray.depth - 1 - i)) for i, c in enumerate(node)))
            continue
        node_steps += 1
        if level == -2:
            children = subdivide(VIRTUAL_PARENT)
            allowed = 0b0001
        else:
            children = subdivide(descend(ROOT, node))
            allowed = 0b1111
        passed = 0
        for index, tri in enumerate(children):
            if allowed >> index & 1 and footprint_passes(footprint_box(projection, tri), tmax):
                passed |= 1 << index
        if passed:
            stack.append((level + 1, node, passed))
        if len(stack) > 4:
            raise SpecificationFault("stack deeper than four entries")
    return node_steps, leaves


# closest hit by brute force

@dataclass
class Hit:
    t: int
    index: int
    leaf: int
    micro: int
    b1: int
    b2: int
    z: tuple


def leaf_hits(projection, n, depth, disp):
    points = project_leaf(projection, n, depth, disp)
    hits = []
    for m in range(64):
        corners = micro_corners(points, m)
        if not could_contain_origin(*corners):
            continue
        result = micro_test(*corners)
        if result.hit:
            hits.append(Hit(result.t, 64 * n + m, n, m, result.b1, result.b2,
                            tuple(p[2] for p in corners)))
    return hits


def check_conservative(ray, projection, hit):
    z_lo, z_hi = min(hit.z), max(hit.z)
    if not z_lo - E_BOUND <= hit.t <= z_hi + E_BOUND:
        raise SpecificationFault(
            f"ray tag {ray.tag}: t {hit.t} outside [{z_lo - E_BOUND}, {z_hi + E_BOUND}]")
    for level, tri in enumerate(ancestors(hit.leaf, ray.depth), 1):
        if not footprint_passes(footprint_box(projection, tri), hit.t):
            raise SpecificationFault(
                f"ray tag {ray.tag}: level-{level} ancestor of leaf {hit.leaf} culled "
                f"a hit at t {hit.t} (micro-triangle {hit.micro})")


def closest_hit(ray, displacements, skip=()):
    """Least (t, global index) with t <= tmax over the whole base triangle.

    displacements(n) gives the 45 decoded displacements of leaf n. Leaves in
    skip are left out (a leaf lost to a fetch time-out). Every hit is checked
    against the E bound and the footprint tests of its ancestors.
    """
    projection = Projection(ray)
    best = None
    for n in range(4 ** ray.depth):
        if n in skip:
            continue
        for hit in leaf_hits(projection, n, ray.depth, displacements(n)):
            check_conservative(ray, projection, hit)
            if hit.t <= ray.tmax and (best is None or (hit.t, hit.index) < (best.t, best.index)):
                best = hit
    return best


# hit record

def pack_record(ray, best, fetched=False, timed_out=False):
    word = unsigned(ray.tag, 8) | (unsigned(ray.base, 20) << 33)
    if best is not None:
        word |= 1 << 8
        word |= unsigned(best.t, 24) << 9
        word |= unsigned(best.leaf, 6) << 53
        word |= unsigned(best.micro, 6) << 59
        word |= unsigned(best.b1, 14) << 65
        word |= unsigned(best.b2, 14) << 79
    word |= int(timed_out) << 93
    word |= int(fetched) << 94
    word |= int(ray.kz == 3) << 95
    return word


# ray construction

def shear(tag, base, depth, tmax, origin, direction, shift, kz=None):
    """Ray word fields for an origin and a float direction; kz 3 marks a forced w axis."""
    axis = max(range(3), key=lambda i: abs(direction[i])) if kz is None else min(kz, 2)
    field_kz = axis if kz is None else kz
    kx, ky, _ = AXES[axis]
    dz = direction[axis]
    sx = round(direction[kx] / dz * (1 << 18))
    sy = round(direction[ky] / dz * (1 << 18))
    sz = round((1 << 18) / dz)
    for value in (sx, sy, sz):
        if not -(1 << 19) <= value < (1 << 19):
            raise ValueError("shear out of range; kz is not the dominant axis")
    return Ray(tag, base, depth, field_kz, tmax, tuple(int(c) for c in origin), sx, sy, sz, shift)
