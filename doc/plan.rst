Sabarmati-MTI design specification
==================================

Sabarmati-MTI tests rays against displaced micro-meshes in the RT core of every SM. A ray
arrives already sheared into the fixed-point frame of one base triangle. A traversal controller
walks the subdivision hierarchy of that triangle and keeps only the sub-triangles whose
conservative bounds the ray can reach. Each surviving leaf holds 64 micro-triangles, which
sixteen identical tiles test in four cycles, one micro-triangle per tile per cycle, with exact
edge functions. The closest hit of each ray is returned as a 96-bit hit record. Leaves are
fetched from the L1 over a 48-bit request port and a 512-bit return port, decoded, and kept in
a direct-mapped cache of 256 leaves. A 32-bit AHB-Lite slave holds the configuration and the
event counters.

The macro is implemented in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) with OCV, and
128 copies are placed unchanged. It has two levels of hierarchy.

========== ======================================================= ================ =================
level      contents                                                routing layers   cells
========== ======================================================= ================ =================
mti_tile   one micro-triangle test per cycle                       M1 to M5         26,000 (estimate)
mti_top    all other logic, 16 tiles, 9 cache SRAMs, 4 record      M1 to M7, power  25,000 of its own
           files                                                   on M8 and M9     (estimate)
========== ======================================================= ================ =================

``NUM_TILES`` is 16. The parameter accepts 12 to 16, but N tiles need ceil(64/N) cycles per
leaf, so any count below 16 gives fewer than 16 tests per cycle and lengthens the leaf
latency beyond 32 cycles. The cell counts are estimates until the first synthesis, whose
counts are recorded in the run table.

Geometry and arithmetic
-----------------------

All arithmetic in this section is exact integer arithmetic unless a shift or a clamp is
written. Bit 0 is the least significant bit, ``>>>`` is an arithmetic (floor) shift and
``sat_n(x)`` clamps x to the n-bit two's-complement range.

Base frame
~~~~~~~~~~

Positions are integers in frame units. The base triangle has the grid corners A0 = (0, 0),
B0 = (64, 0) and C0 = (0, 64), and grid point (i, j) lies at u = 1024 i and v = 1024 j, so a
base edge along u or v is 65,536 frame units long. The third coordinate w carries the
displacement.

Hierarchy and numbering
~~~~~~~~~~~~~~~~~~~~~~~

The depth D (0 to 3) of a ray is the number of hierarchy levels above the leaves. The base
triangle holds 4^D leaves and each leaf holds 64 micro-triangles in three further levels. A
triangle (A, B, C) with the edge midpoints mAB, mBC and mCA is divided into four children:

=====  ====================
child  corners, in order
=====  ====================
0      (A, mAB, mCA)
1      (mAB, B, mBC)
2      (mCA, mBC, C)
3      (mBC, mCA, mAB)
=====  ====================

The corner order in this table fixes all later corner orders, and it keeps the winding of
all four children equal to that of the parent. All micro-triangles therefore have the
counter-clockwise winding of the base triangle in (u, v), and two micro-triangles that share
an edge traverse it in opposite directions.

A leaf reached by the child digits c1 (below the root) to cD has the 6-bit leaf number
n = c1 4^(D-1) + ... + cD. For D = 0 the base triangle is the only leaf and n = 0. Leaf
numbers of 4^D and above do not exist for that ray.

Inside a leaf with corners (A, B, C) the local lattice point (a, b), with a, b >= 0 and
a + b <= 8, lies at A + (a (B - A) + b (C - A)) / 8. Each leaf edge is a multiple of 8 grid
units, so all 45 lattice points are grid points. They are numbered row by row::

    k(a, b) = 9 b - b (b - 1) / 2 + a        (0 to 44)

The three levels below a leaf start from the local corners (0, 0), (8, 0) and (0, 8). With
the child digits c1, c2 and c3 of these levels the micro-triangle number is
m = 16 c1 + 4 c2 + c3, and the level-2 sub-triangle 4 c1 + c2 is the tile index. Tile
``tile_index`` tests m = 4 ``tile_index`` + q in cycle q (the quarter, 0 to 3) of the leaf's
broadcast. The global index of a micro-triangle is g = 64 n + m, and the lower g wins a tie
in t.

Vertex position
~~~~~~~~~~~~~~~

Each leaf vertex carries an 11-bit unsigned displacement d. With the 4-bit shift s of the ray
the vertex lies at c = (c_u, c_v, c_w) = (1024 i, 1024 j, d << s), so c_w < 2^26.

Projection
~~~~~~~~~~

The tiles and the traversal share one projection function P, so that the traversal's bounds
contain every vertex that a tile computes. The ray supplies the origin o = (o_u, o_v, o_w)
(24-bit signed), the dominant axis kz and the shear Sx, Sy, Sz (20-bit signed, 18 fraction
bits). With index 0 for u, 1 for v and 2 for w, the axes are permuted as follows. A kz of 3
is treated as 2.

== == ==
kz kx ky
== == ==
0  1  2
1  2  0
2  0  1
== == ==

The per-ray constants are computed once per leaf at the top and broadcast with it, and once
per step in the traversal::

    Kx = Sx o[kz] - 2^18 o[kx]
    Ky = Sy o[kz] - 2^18 o[ky]
    Kz = -(Sz o[kz])

    X = 2^18 c[kx] - Sx c[kz] + Kx          x = sat16(X >>> 22)
    Y = 2^18 c[ky] - Sy c[kz] + Ky          y = sat16(Y >>> 22)
    Z = Sz c[kz] + Kz                       z = sat24(Z >>> 14)

X equals 2^18 (c[kx] - o[kx]) - Sx (c[kz] - o[kz]), so x and y are in units of 16 frame
units and z is in t units of 1/16 frame unit.

========== ======= ===================================================
quantity   width   bound
========== ======= ===================================================
Kx, Ky     45      below 2^43 in magnitude
Kz         44      at most 2^42 in magnitude
X, Y, Z    48      below 2^46 in magnitude
x, y       16      signed, saturated
z          24      signed, saturated, so at most 2^23 - 1
========== ======= ===================================================

Micro-triangle test
~~~~~~~~~~~~~~~~~~~

A tile projects the corners A, B and C of a micro-triangle with P and evaluates the edge
functions at the ray, which is the origin of the (x, y) plane::

    U = xC yB - yC xB          V = xA yC - yA xC          W = xB yA - yB xA
    det = U + V + W

U, V and W are 33-bit signed and det is 35-bit signed. Each edge function has an edge vector,
eU = C - B, eV = A - C and eW = B - A in (x, y), and the top-left predicate is
f(e) = (e.y > 0) or (e.y = 0 and e.x < 0). An edge function E with edge vector e passes when

* det > 0 and (E > 0, or E = 0 and f(e)), or
* det < 0 and (E < 0, or E = 0 and f(e)).

The micro-triangle is hit only when det is nonzero and all three edge functions pass. The
edge vector is not reversed for det < 0. Two triangles that share an edge traverse it in
opposite directions, so f holds for exactly one of them whatever the signs of their
determinants, and a ray through a shared edge hits exactly one of the two triangles.

The weights are then brought to 16 bits. When det < 0, U, V, W and det are negated. With p
the position of the leading one of det, all four are shifted right by p - 15 (floor) when
p >= 15 and left by 15 - p otherwise, giving det_n in [2^15, 2^16). For a hit, U_n, V_n and
W_n lie in [0, det_n] and only their low 16 bits are kept. The reciprocal comes from a
128-entry table and one refinement step::

    TABLE[i] = floor(2^26 / (2^15 + 256 i + 128))      i = 0 to 127 (2040 down to 1026)
    r0 = TABLE[det_n[14:8]]
    e  = 2^27 - det_n r0                                 (positive, below 2^27)
    r1 = (r0 e) >> 20                                    (about 2^32 / det_n)

r1 never exceeds 2^32 / det_n and fits in 18 bits (its largest value is 131,070). The
distance and the barycentric weights of B and C follow::

    T_n    = U_n zA + V_n zB + W_n zC                    (42-bit signed)
    t_full = (T_n r1) >>> 32
    b1     = min((V_n r1) >> 18, 16383)
    b2     = min((W_n r1) >> 18, 16383)

The tile reports a hit when the micro-triangle is hit and 0 <= t_full <= 2^24 - 1, with
t = t_full[23:0]. Its t, b1 and b2 outputs are undefined when it reports no hit.

Because z saturates at 2^23 - 1 and t is a mean of the corner z with weights whose sum is at
most det_n, a hit never has t above 2^23 - 1. Bit 23 of t is therefore zero in every hit, and
a ray tmax of 2^23 or more never rejects a hit.

Error bound of t
~~~~~~~~~~~~~~~~

The tile's t differs from the exact interpolated z, and the traversal must allow for it. The
bound is E = 2048 t units: for every hit, zmin - E <= t <= zmax + E, where zmin and zmax are
the least and the greatest of zA, zB and zC. It is the sum of three terms.

=========================================================== =====================
source                                                      largest error (t units)
=========================================================== =====================
weight truncation in the normalisation (four floors of at   4 x 2^23 / 2^15 = 1024
most one unit each against det_n >= 2^15, with abs(z) <=
2^23)
reciprocal shortfall (at most 2^-14 relative, taken on      2^23 x 2^-14 = 512
abs(t) <= 2^23)
final floor                                                 1
total                                                       1537
=========================================================== =====================

The shortfall of r1 is covered with margin. Over all 32,768 values of det_n it is at most
2.42 x 10^-5 relative, which is below 2^-15. The total of 1537 stays below E, and the tile
testbench checks both bounds on every hit.

Footprint test
~~~~~~~~~~~~~~

A traversal step visits a node (A, B, C) that is not a leaf and tests its four children. For a
child with corners P1, P2 and P3 the six points (P, d) with P in {P1, P2, P3} and d in
{0, 2047} are projected with P, and the box (x_lo, x_hi, y_lo, y_hi, z_lo, z_hi) is the least
and the greatest of each coordinate over all six points. The child passes when::

    x_lo <= 0 <= x_hi   and   y_lo <= 0 <= y_hi   and   z_hi >= -E   and   z_lo - E <= tmax

where tmax is the ray's current tmax register. A child is culled only when z_lo - E lies
strictly beyond tmax, so a child that can still produce a hit at t = tmax is kept, because
such a hit can win on its index.

The test is conservative. X, Y and Z are affine in (c_u, c_v, c_w), so over the prism formed
by the child triangle and the displacement range they take their extremes at the six corner
points, and the floor and the clamp preserve order. All micro-vertices of the child, for any
displacement, lie inside the box, and any hit t lies in [z_lo - E, z_hi + E]. Note that X
and Y fall as c[kz] rises when the shear is positive, so the point with d = 0 is not always
the lower end of the box. The hardware therefore returns the same record as a brute-force
test of every micro-triangle.

A ray of depth 0 has no footprint test. Its only leaf is the base triangle, which the sending
traversal unit has already selected.

Closest hit
~~~~~~~~~~~

Each ray keeps a tmax, loaded from the ray word, and a best hit, invalid at the start. A
candidate (t, g) wins when t < tmax, or when t = tmax and either no best hit exists yet or
g is below the best g. A winning candidate becomes the best hit and its t becomes the tmax.
The returned record is therefore the hit with the least (t, g) among all micro-triangles of
the base triangle that are hit with t no greater than the tmax of the ray word, whatever the
order in which the leaves complete.

Data words
----------

Ray word
~~~~~~~~

The ray word is 192 bits (``ray_data``).

=========== ===== ============================================================
bits        width field
=========== ===== ============================================================
[7:0]       8     tag, returned unchanged
[27:8]      20    base triangle index
[29:28]     2     depth D
[31:30]     2     kz (3 acts as 2 and sets status bit 95 of the hit record)
[55:32]     24    tmax, unsigned, in t units
[79:56]     24    origin u, signed
[103:80]    24    origin v, signed
[127:104]   24    origin w, signed
[147:128]   20    Sx, signed, 18 fraction bits
[167:148]   20    Sy
[187:168]   20    Sz
[191:188]   4     displacement shift s
=========== ===== ============================================================

Hit record
~~~~~~~~~~

The hit record is 96 bits (``res_data``). When bit 8 is clear, the fields t, n, m, b1 and b2
are zero.

=========== ===== ============================================================
bits        width field
=========== ===== ============================================================
[7:0]       8     tag
[8]         1     hit
[32:9]      24    t
[52:33]     20    base triangle index
[58:53]     6     leaf number n
[64:59]     6     micro-triangle number m
[78:65]     14    b1, weight of corner B, in units of 2^-14
[92:79]     14    b2, weight of corner C
[93]        1     a leaf of this ray was lost to a fetch time-out
[94]        1     a leaf of this ray missed in the cache
[95]        1     kz was 3
=========== ===== ============================================================

Bit 94 is set when a fetch request for one of the ray's leaves is accepted. Every leaf that
misses in the cache, because its valid flop is clear at the pop or its tag differs in its
broadcast window, is fetched before its ray can finish.

Leaf block
~~~~~~~~~~

A leaf block is 512 bits (``fetch_ret_data``). The leaf key is the base triangle index and
the leaf number. The three corners carry their displacements, and each other vertex carries a
10-bit correction to the mean of its two edge parents.

=========== ===== ============================================================
bits        width field
=========== ===== ============================================================
[25:0]      26    leaf key, {base triangle index, leaf number}
[36:26]     11    d of vertex (0, 0), k = 0
[47:37]     11    d of vertex (8, 0), k = 8
[58:48]     11    d of vertex (0, 8), k = 44
[61:59]     3     shift s1 of level 1
[64:62]     3     shift s2 of level 2
[67:65]     3     shift s3 of level 3
[97:68]     30    3 level-1 corrections, 10 bits each, in increasing k
[187:98]    90    9 level-2 corrections
[487:188]   300   30 level-3 corrections
[511:488]   24    spare, ignored
=========== ===== ============================================================

Level 0 holds the three corners. Level 1 holds the other vertices whose a and b are both
multiples of 4, level 2 those with multiples of 2 that are not in a lower level, and level 3
the rest. A vertex of level L has the half step h = 8 >> L and its edge parents are

* (a - h, b) and (a + h, b) when a is not a multiple of 2h and b is,
* (a, b - h) and (a, b + h) when b is not a multiple of 2h and a is,
* (a - h, b + h) and (a + h, b - h) when neither is.

The decoder works level by level, because the parents of a vertex lie in lower levels::

    d = (((d_p1 + d_p2) >> 1) + (corr << s_L)) mod 2^11        (corr sign-extended)

Cache line and fetch address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cache line is 576 bits, stored as nine 64-bit words (word w is line bits [64w+63:64w], in
SRAM w). The cache index is key[7:0], and one valid flop per index (256 in all) marks a
written line, because SRAM contents are random after power-up.

=========== ===== ============================================================
bits        width field
=========== ===== ============================================================
[494:0]     495   45 displacements, vertex k at [11k+10:11k]
[512:495]   18    tag, key[25:8]
[575:513]   63    zero
=========== ===== ============================================================

The fetch address of a key is (base + 64 key) mod 2^48, where base is the leaf table base of
the configuration.

Core pipeline
-------------

The core runs on ``core_clk``. Its units lie in the hub band of the top in data-flow order.

================ ============================================================ ========================
unit             function                                                     storage
================ ============================================================ ========================
mti_ray_in       accepts a ray into a free slot and writes its static fields  free list of 32 slots
mti_ray_store    wraps the four 32x46 register files, one read and one write  168 of 184 bits per slot
                 per cycle
mti_trav         stacks, ready-ray scheduler, four footprint tests per step   stacks, tmax, best hit
mti_leaf_queue   cached leaf job with its ray's transform                     1 entry
mti_cache        nine SRAMs, valid flops, tag compare                         256 lines
mti_fetch        miss entries, fetch requests, return matching, time-outs     8 entries
mti_decoder      rebuilds the 45 displacements of a returned block            pipeline registers
mti_bcast        broadcast window, broadcast and repeater registers           1 window
mti_tile (x16)   micro-triangle test                                          hardened block
mti_hit_tree     16-to-1 closest hit, quarter merge, tmax update              pipeline registers
mti_result       hit record queue                                             4 entries
mti_ahb          AHB-Lite slave, configuration, counters, both crossings      fabric and core domains
================ ============================================================ ========================

Ray slots
~~~~~~~~~

A ray is accepted when ``ray_valid`` and ``ray_ready`` are high at a clock edge. ``ray_ready``
is high when a slot is free, the core configuration is loaded, no configuration load waits
for idle, and the core is out of reset. The 168 static bits of the ray word (all but tmax)
are written into the register files as 46, 46, 46 and 30 bits, and the tmax, best hit,
stack, count of leaves in flight and status bits of the slot are flops.

Traversal
~~~~~~~~~

Each ray has a stack of four entries, each holding a level l (-1 to 2), a 6-bit node path
(two bits per level) and a 4-bit child mask. An accepted ray holds one entry (l = -1, mask
0001), whose only child is the base triangle. A path has at most one open entry per level
from -1 to D - 1, so four entries cannot overflow.

A step takes the lowest set bit c of the top entry's mask. The node X is child c of that entry
(the base triangle for l = -1), and X is a leaf when its level l + 1 equals D.

* Node step. The four children of X are tested with the footprint test, giving a mask M. Bit c
  of the top entry is cleared, the entry is popped when its mask becomes empty, and
  (l + 1, X, M) is pushed when M is not empty. The pop and the push happen in the same cycle.
* Leaf step. Bit c is cleared, and the entry popped when empty, only when the leaf can pop
  (see the next section). Otherwise the step is replayed and the stack is left unchanged.

A node step issued in cycle s reads the record files in cycle s, its tests return and the
stack is updated at the edge that ends cycle s + 5, and the new top is bypassed to the
scheduler, so the ray can issue again in cycle s + 6. The node steps of a lone ray are
therefore exactly six cycles apart. A leaf step issued in cycle s reads the record in cycle s
and pops its leaf, or is replayed, at the edge that ends cycle s + 2, and the ray can issue
again from cycle s + 3.

The scheduler issues at most one step per cycle. A ray with a leaf step is preferred when the
leaf path can take a leaf, and otherwise the ready rays are served round-robin. A fill takes
the record read port for one cycle to fetch its ray's transform, and no step is issued in
that cycle.

A ray is done when its stack is empty and its count of leaves in flight is zero. Its hit
record then enters the result queue, or the ray waits in its slot while the queue is full,
and the slot is freed in the cycle the record enters the queue.

Leaf pop and the broadcast slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf pops only when one of the eight miss entries can be reserved for it and, if the valid
flop of its cache index is set, the leaf queue is free (empty, or its job is granted the
slot in that cycle). A popped leaf increments the count of leaves in flight of its ray.

* With the valid flop clear at the pop, the leaf is a miss at once and takes neither the
  queue nor the slot.
* With the valid flop set, the leaf becomes the cached job in the leaf queue, with its ray's
  transform (kz, s, Sx, Sy, Sz, Kx, Ky, Kz) from the record read of its pop step and its
  ray's slot number.

The broadcast slot runs windows of four cycles and grants each window to the older of the
waiting jobs, the cached job and the fill. A fill counts its age from the cycle it reaches
the slot, and a cached job from the cycle it enters the leaf queue. When both reach the slot
in the same cycle, the cached job is granted first. There is at most one job of each kind,
so at most one window in progress and one fill stand ahead of a cached job.

=============== ============================================================================
window          cycles 0 to 3
=============== ============================================================================
cached job      cycle 0 reads all nine SRAMs at the job's index, cycle 1 compares the tag.
                An equal tag broadcasts the line. A differing tag leaves the window without
                a leaf (the tiles see no ``leaf_valid``) and makes the job a miss, whose
                reserved entry then requests a fetch.
fill            cycle 0 writes the line into the nine SRAMs at its index (there is no read
                in a fill's window) and sets the valid flop, and the line is broadcast.
=============== ============================================================================

The line, the leaf corners and the ray transform are in the broadcast register in cycle 2 of
the window and at the inputs of all tiles, with ``leaf_valid`` for one cycle, in cycle 3.
The tag is compared in the window and not at the pop, so a fill of another key that
overwrites the index between the pop and the window turns the cached job into a miss.

Misses and fetches
~~~~~~~~~~~~~~~~~~

Each miss entry holds the key, the ray slot, a state (reserved, waiting to request,
outstanding, filling) and a 16-bit wait counter. Requests are issued in the order in which
the leaves became misses, at most one per cycle, while ``fetch_req_ready`` is high.

The wait counter clears when the request is accepted and counts core cycles only while the
entry is outstanding, saturating at 2^16 - 1. When TIMEOUT is nonzero and the counter reaches
TIMEOUT or more, the miss times out. Status bit 93 of its ray is set, the ray's count of
leaves in flight is decremented, the entry is freed and the time-out counter increments. An
entry matched by a return stops counting, so a leaf that is being filled cannot time out.
TIMEOUT = 0 disables time-outs. The outcomes when a return, a time-out and a fill meet on one
entry or one cache index are given in the interface specification.

A return (``fetch_ret_valid`` and ``fetch_ret_ready`` high) is matched by key against every
outstanding entry, and the oldest matching entry takes it. A return that matches no
outstanding entry is dropped and counted. ``fetch_ret_ready`` is high while the input
register of the decoder is empty. A block in that register is matched against the miss
entries and moves on, and the decoder backs up to it while the fill register waits for the
slot. A matched block is decoded level by level, then reads its ray's record once to get the
transform, and waits in the fill register for the slot. Its entry is freed when the fill's
window starts.

Hit tree
~~~~~~~~

One register stage carries the tile results to the tree. The tree selects the least (t, m)
among the hitting tiles of each quarter, the four quarters of a leaf are merged, and the
result is compared with the ray's tmax and best hit (see Closest hit). The tree and the merge
take three cycles and the tmax compare and write one more. The count of leaves in flight of
the ray is decremented in the cycle of the tmax write.

Queue depths
~~~~~~~~~~~~

================== ===================== ===============================================
storage            depth                 when full
================== ===================== ===============================================
ray slots          32                    ``ray_ready`` is low
stack              4 entries per ray     cannot overflow
leaf queue         1 cached job          leaf steps replay
miss entries       8                     leaf steps replay
decoder            one block per stage   ``fetch_ret_ready`` is low
fill register      1 block               the decoder stalls
broadcast slot     1 window              jobs wait, oldest first
result queue       4 records             finished rays wait in their slots
================== ===================== ===============================================

Latency of a cached leaf
~~~~~~~~~~~~~~~~~~~~~~~~

A cached leaf must reach its ray's tmax register within 32 cycles of its pop. Cycle 0 is the
cycle at whose end the leaf pops, and the bound counts to the first cycle in which the tmax
register holds the result. The worst case waits for a window that started in cycle 0 and for
one older fill.

============================================== ====== ================================
stage                                          cycles result held in cycle
============================================== ====== ================================
wait for the slot                              8      8 (window cycle 0)
SRAM read                                      1      9
tag compare into the broadcast register        1      10
repeater register, ``leaf_valid`` at the tiles 1      11
tile pipeline, quarter 0                       10     21
quarters 1 to 3                                3      24
tile-to-tree register                          1      25
tree and quarter merge                         3      28
tmax compare and write                         1      29
============================================== ====== ================================

The worst case is 29 cycles, 3 below the bound. With an idle slot the job is granted in
cycle 1 and the latency is 22 cycles. The LEAF_LAT_MAX counter reports this figure for
cached leaves only.

Throughput
~~~~~~~~~~

Each window carries 64 tests (16 tiles, four quarters), so back-to-back windows give 16 tests
per cycle. In the sustained workload (depth-0 rays on cached leaves, one leaf per ray) a
result leaves every four cycles. A ray then spends about 35 cycles (estimate) from its
acceptance to its result (the leaf step, the leaf latency and the result queue), so about
nine rays are in flight at a time, well within the 32 slots.

Tile pipeline
~~~~~~~~~~~~~

The stage table of the tile follows from its RTL and is added with the first synthesis. The
fixed figures are these. The result of quarter q appears at the outputs 10 + q cycles after
``leaf_valid``, and the outputs are read only in those four cycles. The tile has no reset,
because the top ignores its outputs outside them. A tile projects the six vertices of its
level-2 sub-triangle once per leaf.

Top pipeline
~~~~~~~~~~~~

The stage tables of the top units follow from their RTL and are added with the first
synthesis. The fixed figures are these: a node step takes six cycles from issue to reissue, a
leaf step pops or replays in its third cycle, a window lasts four cycles with the broadcast
register loaded for cycle 2 and the tile inputs for cycle 3, the tree and merge take three
cycles and the tmax update one. The stages of the decoder, of the transform constants Kx, Ky
and Kz, and of the result queue are recorded from the RTL.

Clocks, resets and modes
------------------------

=============== ======================= =========== ==========================
clock           functional period       shift mode  setup / hold uncertainty
=============== ======================= =========== ==========================
``core_clk``    1.0 ns                  10 ns       30 ps / 8 ps
``fabric_clk``  2.5 ns, asynchronous    10 ns       75 ps / 8 ps
=============== ======================= =========== ==========================

The modes are functional and scan shift. In shift mode ``scan_en`` and ``test_mode`` are
high and both clocks run at 100 MHz. ``test_mode`` opens all clock gates, holds all SRAM
chip enables low and holds both resets inactive.

Resets are synchronous, because no ASAP7 scan flop has an asynchronous reset. The tile and the
flops of the reset synchronizer have no reset.
``core_rst_n`` is asynchronous at the pin and passes a two-flop reset synchronizer
(``mti_reset_sync``), whose output resets the core domain. ``fabric_rst_n`` follows the
AHB-Lite convention and is used directly in the fabric domain, so the slave leaves reset on
the same edge as the bus master. ``ray_ready``, ``res_valid``, ``fetch_req_valid`` and
``fetch_ret_ready`` are gated with the synchronized core reset next to the pins, so no
handshake completes at the edge at which the reset takes effect. Every clock-gate enable is
forced on by the reset of its domain as well as by ``test_mode``, so a gated register always
sees its reset.

The core holds its own copy of the configuration, the leaf table base (48 bits) and TIMEOUT
(16 bits), which reset to 0 and 4096. A load whose base differs from the current base, or
that carries the flush flag, is applied only when no ray is in flight. ``ray_ready`` is held
low from the cycle in which such a load is seen until it is applied, and every cache valid
flop clears in the cycle it is applied. Any other load is applied at once. ``cfg_valid``
clears on a core reset and sets with the first load after it, and ``ray_ready`` stays low
while it is clear. The register map, the crossings and the behaviour of each reset are given
in the interface specification.

Scan
----

The macro has 33 scan chains, ``scan_in[32:0]`` on the west edge and ``scan_out[32:0]``
opposite on the east edge. Each tile has two chains, and top chain 2k + i runs through a
share of the top's core-domain flops and then through chain i of tile k. Chain 32 holds the
fabric-domain flops. In the RTL the scan path is wires only, with ``scan_out[32]`` driven by
``scan_in[32]`` and the tile's ``scan_out`` tied low. Flops are swapped for scan flops after
the floorplan and stitched by location after the first global placement. The ASAP7 scan flop
has only a QN output, so chains invert, and the shift simulation allows for it.

With about 3,500 flops per tile and 8,300 core flops at the top (estimates), a core chain is
about 1,750 + 260 = 2,010 flops long, or 20 us of shift at 100 MHz.

Floorplan
---------

The figures in this section are first estimates from the cell counts of the plan, and every
one of them is recomputed from the first synthesis.

Tile outline
~~~~~~~~~~~~

The tile is square at 58% starting utilization. With 3,500 scan flops at 0.36 um2
(SDFHx1 is 1.35 x 0.27 um) and 22,500 other cells at about 0.13 um2 (full adders are
0.20 um2, half adders 0.13 um2), the cell area is::

    3,500 x 0.36 + 22,500 x 0.13 = 1,260 + 2,925 = 4,185 um2
    side = sqrt(4,185 / 0.58) = 85 um

A tile has 794 pins: 730 broadcast inputs (``leaf_valid``, ``leaf_disp``, the corner and edge
vectors and the ray transform), 53 result outputs, the clock, ``tile_index``, two scan inputs
and outputs, ``scan_en`` and ``test_mode``. They lie on the edge that faces the band (the
north edge in R0) and on the halves of the side edges next to it. At one pin per four tracks
(0.192 um on M5 and on M4) the north edge holds 442 pins and the two half side edges 221
each, 884 in all.

Top outline and regions
~~~~~~~~~~~~~~~~~~~~~~~

The top is six tile columns wide with 10 um channels and 5 um margins, and 1.6 times as wide
as it is high::

    width  = 2 x 5 + 6 x 85 + 5 x 10 = 570 um
    height = 570 / 1.6 = 356 um
    band   = 356 - 2 x 5 - 3 x 85 - 10 = 81 um

================ ============ ======== =====================================================
region           y (um)       height   contents
================ ============ ======== =====================================================
margin           351 to 356   5
row 1            266 to 351   85       six tiles, mirrored about x so that their pins face
                                       the band
hub band         185 to 266   81       all other core logic, west to east in data-flow
                                       order: ray input and record files, traversal, leaf
                                       queue and cache SRAMs in the centre, decoder,
                                       broadcast, hit tree, result
row 2            100 to 185   85       six tiles
channel          90 to 100    10
row 3            5 to 90      85       four tiles in columns 1 to 4, and the south-east
                                       annex in columns 5 and 6 (AHB slave, reset
                                       synchronizers, clock root, test control, keep-out)
margin           0 to 5       5
================ ============ ======== =====================================================

Column c (1 to 6) starts at x = 5 + 95 (c - 1). The band height is what the 1.6:1 outline
leaves after three tile rows, so it is not sized by its logic. The top's 25,000 cells
(about 8,300 flops at 0.36 um2 and 16,700 other cells at 0.13 um2, 5,200 um2) and the
macros with their 2 um halos (about 9,400 um2) use about a quarter of the band and annex,
which leaves room for the broadcast and result buses and their repeaters.

Macro placement
~~~~~~~~~~~~~~~

================= ======= ============================== ==================== =================================
macro             count   place                          orientation          reason
================= ======= ============================== ==================== =================================
mti_tile          6       row 1, columns 1 to 6          MX                   pins face the band
mti_tile          6       row 2, columns 1 to 6          R0                   pins face the band
mti_tile          4       row 3, columns 1 to 4          R0                   pins face the channel
fakeram_256x64    9       a row across the band centre,  pairs in MY and R0   pins of a pair face one channel
                          x about 186 to 384
fakeregfile_32x46 4       west end of the band           pairs in MY and R0   next to the ray pins
================= ======= ============================== ==================== =================================

Tiles are numbered 0 to 5 along row 1, 6 to 11 along row 2 and 12 to 15 along row 3, west to
east. The hit tree does not depend on this order. A cache SRAM is 16.72 x 42.0 um with its
pins on M4 along its west edge, so it stands upright (R0 or MY only). The nine SRAMs form four
pairs and a single one. Each pair places one MY and one R0 macro with their pin edges facing
a shared channel of about 8 um, and the row is about 200 um wide (estimate). The row is
centred vertically in the band, which leaves about 17 um of rows above and below it outside
the halos. A record file is 6.08 x 16.8 um, with its pins on the west edge, and the four
files stand as two pairs in the same manner next to the ray input.

Pins
~~~~

======== ===== ================================================== ==========================
edge     pins  ports                                              placement
======== ===== ================================================== ==========================
west     227   ``ray_valid``, ``ray_ready``, ``ray_data[191:0]``, within the band's height,
               ``scan_in[32:0]``                                  M4
east     131   ``res_valid``, ``res_ready``, ``res_data[95:0]``,  opposite their west
               ``scan_out[32:0]``                                 partners, M4
north    564   the fetch request and return ports                 centred above the cache
                                                                  SRAMs, M5
south    92    clocks, resets, AHB-Lite, ``scan_en``,             in the annex, with
               ``test_mode``                                      ``core_clk`` next to the
                                                                  keep-out, M5
======== ===== ================================================== ==========================

``res_data[n]`` lies at the same offset on the east edge as ``ray_data[n]`` on the west edge,
``res_valid`` and ``res_ready`` opposite ``ray_valid`` and ``ray_ready``, and ``scan_out[n]``
opposite ``scan_in[n]``, so mirrored SMs route both ports through one channel. At one pin per
four tracks (0.192 um) the west pins take 44 um of the band's 81 um, and the north pins
take 108 um. The fetch wires reach the band over row 1 on M6 and M7, which the tiles do not
use.

Channels and keep-out
~~~~~~~~~~~~~~~~~~~~~

The channels between tile columns and between rows 2 and 3 are 10 um wide and hold
repeaters and clock buffers. The channel between rows 2 and 3 also carries the broadcast and
result buses of row 3, together with M6 and M7 over row 2. A 20 x 20 um keep-out fills the
south-east corner (x 550 to 570, y 0 to 20) for the SM's thermal and process monitor. It is
blocked for placement and for routing on every layer, power included, and no pin lies on its
20 um of the south or east edge.

Clocking
--------

``core_clk`` enters at the south edge next to the keep-out (x about 545 um). The root buffer
sits in the annex. The trunk runs west in the annex to the channel between columns 4 and 5
(x = 380 um) and climbs it on M7 with low-Vt buffers. Where it crosses the channel between
rows 2 and 3 a branch feeds row 3 along that channel, because the tiles of row 3 have their
clock pins on their north edges. In the band the trunk feeds a spine rooted at the band's
centre (x = 285 um), with one drop per tile column that serves the row 1 tile, the row 2
tile and the band flops of that column.

========================================= ============= ====================================
path                                      length        segments (um)
========================================= ============= ====================================
pin to the tile of row 3, column 1        about 593 um  165 west, 95 north, 333 west
pin to a tile of row 1 or 2, column 1     about 760 um  165 west, 225 north, 95 to the spine
or 6                                                    centre, 238 along it, 41 to the pin
========================================= ============= ====================================

The insertion delay from the pin to every flop, tiles included, is at most 595 ps at SS and
at FF. A tile's own tree may take 180 ps, which leaves 415 ps from the pin to the tile clock
pins. At 0.42 to 0.51 ps per um for a buffered M7 route at SS (the rate used in the design
review) the longest path takes 318 to 385 ps, within the 415 ps. The shorter row 3 branch is padded to the same latency, and the
band flops are balanced against the tile flops, not against the tile pins. The 100 ps of skew
is shared as follows (an allocation of this plan).

============================================== ======
part                                           skew
============================================== ======
inside a tile                                  40 ps
between the clock pins of the 16 tiles         30 ps
top flops against the tile flops               30 ps
============================================== ======

``fabric_clk`` enters at the south edge in the annex and has a small tree of its own there.
It has no insertion limit, but the tree is kept short to meet the 1.0 ns AHB port budgets.

Power grid
----------

Power is carried on M8 and M9 at the top, and the M9 straps are the macro's supply pins. M6
and M7 straps run over the band, the annex and the tiles and land on the M5 supply straps of
each tile. A tile has M1 and M2 rails along its rows and vertical M5 straps, which are its
supply pins. The SRAMs and record files have M4 supply pins and are tied to M5 straps over
them.

The static IR drop is limited to 3% per rail, or 18.9 mV at 0.63 V, and the drops of the two
levels add. The limit is shared as 0.5% (3.15 mV) inside a tile and 2.5% (15.75 mV) at the
top, because the tile is small and densely strapped while the top carries the whole current
over 570 um.

=================================== ========= ========= ========
load                                power     current   count
=================================== ========= ========= ========
cache SRAM (fakeram_256x64)         2.0 mW    3.17 mA   9
record file (fakeregfile_32x46)     0.6 mW    0.95 mA   4
all macros                          20.4 mW   32.4 mA
=================================== ========= ========= ========

Inside a tile the rails of M1 and M2 in parallel have 27.9 ohm per um. A rail between two
M5 straps of pitch p, fed at both ends and carrying the current of a 0.54 um row pair, drops
J x 0.54 um x 27.9 ohm/um x p^2 / 8 at a current density J. With M5 straps at a pitch of
2.16 um the rails use a third of the tile's share only above 120 uA/um2 (about 550 mW per
tile), so the tile's share goes to the M5 straps. An M5 strap of 0.12 um (3.86 ohm per um)
collects 2.16 um of width between the points where the top's M6 straps land on it. With M6
straps every 10.8 um over the tiles, the strap stays within 3.15 mV up to 26 uA/um2, or about
118 mW per tile. The tile's power comes from the activity of the sustained workload once the
netlist exists, and it must lie below that figure.

The densest load at the top is the SRAM row in the band centre, 28.6 mA in about 200 x 42 um.
The M8 and M9 pitch over the band is set at least as dense as over the tiles, and the top's
15.75 mV is checked by the static IR analysis of the sign-off with the macro figures above.

Verification
------------

The reference model finds the closest hit by brute force over all 64 x 4^D micro-triangles of
the base triangle, without the hierarchy. Because the footprint test is conservative, the
hardware must return the same record, so a wrongly culled sub-triangle shows up as a
mismatch. The tile testbench applies vectors from the model and checks every quarter result
and the bound E on every hit. The top testbench checks each record by tag in its runs
(workload, mixed, backpressure, fetch, tmax, base, config, core_reset, fabric_reset, steps,
slot). The sustained run reports ``tests_per_cycle``, which must be at least 16, and
``leaf_update_cycles_max``, which must not exceed 32.

``tests_per_cycle`` is 64 (R - 1) / C, where R is the number of results in the measuring
window and C the number of cycles from its first to its last result.
``leaf_update_cycles_max`` is LEAF_LAT_MAX, read over AHB after a snapshot at the end of the
sustained run. The steps run checks the node-step spacing at the ports: two lone rays that pop
no leaf, with s1 and s2 node steps, differ in result latency by exactly 6 (s2 - s1) cycles.
