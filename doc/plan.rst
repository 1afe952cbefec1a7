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

========== ================================================= ================ ================ ================
level      contents                                          routing layers   requirements     plan
========== ================================================= ================ ================ ================
mti_tile   one micro-triangle test per cycle                 M1 to M5         about 26,000     28,600 cells
                                                                              cells
mti_top    all other logic, 16 tiles, 9 cache SRAMs, 4       M1 to M7, power  about 17,000     50,900 cells of
           record files                                      on M8 and M9     cells of its own its own
========== ================================================= ================ ================ ================

``NUM_TILES`` is 16, and the parameter accepts 16 alone: elaboration stops with a message that
names the value on any other. The broadcast runs four windows a leaf and gives tile k
micro-triangles 4k to 4k + 3, so a top with fewer tiles would leave micro-triangles of every leaf
untested. N tiles would need ceil(64/N) cycles per leaf, so any count below 16 would give at most
12.8 tests per cycle and a leaf latency of 33 cycles or more, and both throughput criteria would
fail. A size overrun is reported as such and is never met by removing tiles.

The cell counts of the requirements are estimates. The plan holds each level to the count that
synthesis of the present RTL gives, which the section Size derives unit by unit.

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

The traversal computes the per-ray constants in every step, and the tiles receive those of
a leaf's ray with the leaf's broadcast (see Top pipeline)::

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

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - source
     - largest error (t units)
   * - weight truncation in the normalisation (four floors of at most one unit each against
       det_n >= 2^15, with abs(z) <= 2^23)
     - 4 x 2^23 / 2^15 = 1024
   * - reciprocal shortfall (at most 2^-14 relative, taken on abs(t) <= 2^23)
     - 2^23 x 2^-14 = 512
   * - final floor
     - 1
   * - total
     - 1537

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

The base triangle is tested too, so only a leaf whose footprint passes is ever fetched, at
every depth. The first step of every ray visits a virtual parent with the grid corners (0, 0),
(128, 0) and (0, 128), whose child 0 is the base triangle (see Traversal). Only child 0 of V
is kept, so the corners of V's other children never affect a result. The traversal holds grid
points in 4 bits in units of 8, in which V's corners B and C (16 units) wrap onto A. That
spoils children 1 and 2 of V alone, while child 0 keeps its exact corners (0, 0), (64, 0)
and (0, 64).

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
mti_trav         stacks, ready-ray scheduler, four footprint tests and the    stacks, tmax, best hit
                 ray constants per step
mti_leaf_queue   cached leaf job with its ray's transform and constants       1 entry
mti_cache        nine SRAMs, valid flops, tag compare                         256 lines
mti_fetch        miss entries, fetch requests, return matching, time-outs     8 entries
mti_decoder      takes a returned block, rebuilds its 45 displacements in     1 block
                 place and holds it as the fill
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

Each ray has a stack of four entries. An entry holds a level l (-2 to 2), the path of a node
at that level (two bits per level below the base triangle) and a 4-bit mask of that node's
children still to be visited. The children of an entry of level l lie at level l + 1.

An accepted ray holds one entry of level -2, whose only child (mask 0001) is a virtual parent
V with the grid corners (0, 0), (128, 0) and (0, 128). Child 0 of V is exactly the base
triangle, and V's other children lie outside the mesh.

A step takes the lowest set bit c of the top entry's mask. The node X is child c of that entry
(V for l = -2, the base triangle for l = -1), and X is a leaf when its level l + 1 equals D.
V is never a leaf.

* Node step. The four children of X are tested with the footprint test, giving a mask M. Bit c
  of the top entry is cleared, the entry is popped when its mask becomes empty, and
  (l + 1, X, M) is pushed when M is not empty. The pop and the push happen in the same cycle.
  For X = V only bit 0 of M is kept, so the first step pushes (-1, V, 0001) when the base
  triangle's footprint passes and otherwise leaves the stack empty.
* Leaf step. Bit c is cleared, and the entry popped when empty, only when the leaf can pop
  (see the next section). Otherwise the step is replayed and the stack is left unchanged.

The level -2 entry is popped by the step that pushes level -1, and after that a path holds at
most one entry per level from -1 to D - 1, so four entries never overflow. Every ray takes at
least one node step. A depth-0 ray takes exactly one node step, followed by one leaf step when
its base triangle passes, and a ray of depth D takes one node step on V and one on each node
of levels 0 to D - 1 that it reaches.

The cycles of both kinds of step are given in Top pipeline. The stack is updated in the
cycle in which the footprint tests return, and the new top is bypassed to the scheduler, so a
ray can issue again in the cycle after its node step ends. A leaf step pops its leaf, or is
replayed, at the end of its third cycle, and its ray can issue again in the next cycle.

The scheduler issues at most one step per cycle. A ray with a leaf step is preferred when the
leaf path can take a leaf, and otherwise the ready rays are served round-robin. A fill takes
the record read port for one cycle to fetch its ray's transform and constants, and no step is
issued in that cycle.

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
  slot number and transform (kz, s, Sx, Sy, Sz) from the record read of its pop step. The
  ray's constants Kx, Ky and Kz follow one cycle later.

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

The wait counter is zero whenever the entry is not outstanding, and it counts core cycles
from the acceptance of the request while the entry is outstanding, saturating at 2^16 - 1.
When TIMEOUT is nonzero and the counter reaches TIMEOUT or more, the miss times out. Status bit 93 of its ray is set, the ray's count of
leaves in flight is decremented, the entry is freed and the time-out counter increments. An
entry matched by a return stops counting, so a leaf that is being filled cannot time out. A
time-out is taken ahead of a return in the same cycle, and the entry that times out does not
match that return. At most one entry times out per cycle, lowest entry first. TIMEOUT = 0
disables time-outs. The outcomes when a return, a time-out and a fill meet on one entry or one
cache index are given in the interface specification.

A return (``fetch_ret_valid`` and ``fetch_ret_ready`` high) is taken only while the decoder
is free, and its key is matched in the next cycle against every outstanding entry. The oldest
matching entry takes it and stops counting. A return that matches no outstanding entry is
dropped and counted, and the decoder is free again in the cycle after the match. A matched
block is decoded in place, one level per cycle, reads its ray's record once for the transform
and the constants, and then waits in the same registers as the fill for the slot. Its entry
is freed when the fill's window starts, and the decoder in cycle 1 of that window. The cycles
are given in Top pipeline.

The miss unit also counts the requests accepted at the port that no return has answered yet,
in 8 bits. A request counts from its acceptance, and any return, matched or dropped, answers
one, so a request whose miss timed out stays counted until its block comes back. No new
request is loaded into the request register from a count of 254 on. The count is kept through
a core reset alone and cleared only while the core sees both resets together, as at power-up,
because the returns of requests made before a core reset still arrive after it. The loads that
wait for idle use it (Clocks, resets and modes).

Hit tree
~~~~~~~~

One register stage carries the tile results to the tree. The tree selects the least (t, m)
among the hitting tiles of each quarter, the four quarters of a leaf are merged, and the
result is compared with the ray's tmax and best hit (see Closest hit). The count of leaves in
flight of the ray is decremented in the cycle of the tmax write. The stage positions are
given in Top pipeline.

Queue depths
~~~~~~~~~~~~

================== ===================== ===============================================
storage            depth                 when full
================== ===================== ===============================================
ray slots          32                    ``ray_ready`` is low
stack              4 entries per ray     cannot overflow
leaf queue         1 cached job          leaf steps replay
miss entries       8                     leaf steps replay
decoder and fill   1 block               ``fetch_ret_ready`` is low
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
per cycle. In the sustained workload (depth-0 rays on cached leaves, one leaf per ray) a result
leaves every four cycles. Each such ray takes three scheduler steps (the node step on V, the
leaf step and the step that returns its record), so the scheduler is three quarters busy. By
the fixed latencies of Top pipeline a ray spends at least 35 cycles from its acceptance to
its result, and up to 42 when its window waits, so about ten rays are in flight at a time,
well within the 32 slots.

Tile pipeline
~~~~~~~~~~~~~

The tile has one pipeline for the four quarters of a leaf. ``leaf_valid`` is high in cycle 0,
and every stage from V2 on handles quarter q in cycle q later than quarter 0.

======== ======= ===============================================================================
cycle    stage   contents
======== ======= ===============================================================================
0        capture selection of the tile's lattice points and displacements by ``tile_index``
                 (a 16-to-1 AND-OR), leaf and ray words into gated registers
1        V0      slot select, grid offsets and positions, axis permutation, operand shift by
                 s[1:0]
2        V1      shear products, c[kx] 2^18 + K
3        V2      shift by s[3:2], sums and clamps, corner and shared-vertex registers
4        A       six 16x16 edge products as carry-save pairs, top-left predicates
5        B       U, V, W and det, sign select, zero tests, inside test
6        C       leading one, alignment, Booth recoding of U_n, V_n and W_n, seed table
7        D       Booth tree of T_n, reciprocal refinement
8        E       T_n sum, recoding of r1, the three Booth products as carry-save pairs
9        F       final sums, range test of t, clamps of b1 and b2
10 + q   out     output registers of quarter q
======== ======= ===============================================================================

Three vertex units project the six vertices of the level-2 sub-triangle (corners P0, P1, P2
and midpoints m01, m12, m20) in two cycles, because quarter 0 needs P0, m01 and m20 together.
The quarters use the corners (P0, m01, m20), (m01, P1, m12), (m20, m12, P2) and
(m12, m20, m01). The product r0 e is expanded into a table term less r0^2 times the low bits
of det_n, which is exactly equal and shorter. The reciprocal table is computed in the RTL from
its formula. Three clock gates serve the capture registers and the two vertex groups, and
``test_mode`` opens all three.

The tile has no reset. After power-up its outputs are unknown until seven cycles without
``leaf_valid`` have flushed the pipeline, and the top reads them only 10 to 13 cycles after
``leaf_valid``.

Top pipeline
~~~~~~~~~~~~

All latencies of the top are fixed. Cycle 0 is the cycle of the event named first, and the
testbench measures the intervals that reach the ports.

=========================== ========= ===========================================================
interval                    cycles    stages
=========================== ========= ===========================================================
ray accepted to first step  2         input register, record write and stack start in 1, root
                                      node step issued in 2
node step to next step      6         see the node step table below
leaf step to pop            2         leaf popped or step replayed at the end of 2
pop to window               1 to 8    job in the leaf queue in 1, up to 7 more behind one
                                      window and one fill
window to tiles             3         SRAM read or fill write in 0, tag compare and broadcast
                                      register load in 1, repeater register load in 2,
                                      ``leaf_valid`` at the tiles in 3
``leaf_valid`` to result    10 + q    quarter q
tile result to tree         1         register stage
tree to merged result       3         16 to 4, 4 to 1, quarter merge
merged result to tmax       1         compare and write, count of leaves in flight decremented
done step to result         3         record pushed at the end of 2, ``res_valid`` in 3
return accepted to fill     5         key match in 1, record read in 2, transform in 4, fill
                                      can be granted from 5
fill window to free decoder 1         decoder freed in window cycle 1, ``fetch_ret_ready`` high
                                      in 2
=========================== ========= ===========================================================

A lone ray that pops no leaf raises ``res_valid`` 6 n + 5 cycles after its acceptance, where
n is its number of node steps.

====== ==========================================================================================
cycle  node step stage
====== ==========================================================================================
s      issue, record read
s + 1  record fields, stack top, node corner and the six grid points
s + 2  S o[kz] products, pre-shifted span, leaf pop and the record of a finished ray
s + 3  Kx, Ky and Kz sums (sent to the leaf queue for a leaf step and to the decoder for a fill
       read), the six bound constants, grid terms
s + 4  36 sign tests (six bounds at each of the six grid points)
s + 5  child masks, stack update and bypass to the scheduler
s + 6  next step of the same ray
====== ==========================================================================================

The rest of the organization is a choice of the present RTL and can change with it.

* Stack. The top entry's level is 3 bits wide and holds l + 2, so an accepted ray starts at 0
  with mask 0001. The three entries below it keep 2 bits. A registered flag per ray marks a top
  entry whose next child is a leaf, so the scheduler needs no compare of level and depth.
* Scheduler. Steps are issued by class: leaf steps first, then node steps, then the step
  that returns a finished ray's record, round-robin within a class. The leaf path can take a
  leaf when a miss entry is free and no leaf step is in its first two cycles, so at most one
  leaf step is in flight.
* Finished rays. A ray whose stack is empty and whose count of leaves in flight is zero takes
  one more step, which reads its record for the tag, the base triangle index and kz. The slot
  is freed when the record enters the result queue. The step is issued only while the queue
  count plus such steps in flight is below 4.
* Records. The static fields are {ray[191:56], ray[31:0]}, split 46, 46, 46 and 30 bits over
  the four register files, and the top 16 bits of the last file are masked off on write.
* Footprint test. Each bound of the box becomes a sign test on one corner, because a box edge
  is at or below zero exactly when some corner is. For each axis the ray's shear picks which
  displacement end gives the highest and the lowest value, and the offsets (2^22 for x and y,
  E and tmax for z) are folded into 48-bit constants before the sum.
* Ray constants. Stage s + 3 is idle in leaf steps and fill reads, so it computes Kx, Ky and
  Kz for the broadcast. The leaf queue and the decoder carry these 134 bits beside the
  66-bit transform and load them one cycle after the job. The broadcast reads them in window
  cycle 1 and has no multipliers.
* Hit tree. Each 4-to-1 pick compares all six pairs of its inputs at once and selects one-hot.
  When no candidate hits, the pick follows t alone, and only the hit bit is read.
* Misses. Every popped leaf reserves a miss entry, cached leaves too, and a cached leaf frees
  it in cycle 1 of its window when the tag matches. Request order is kept by an 8 x 8 age
  matrix, and a failed tag compare counts as older than a miss popped in the same cycle.
* Decoder. One register set holds a block from its return to its fill. Each vertex takes its
  correction at the load and its displacement when its level is decoded, levels 1 to 3 in
  the cycles of the match, the record read and the one after. ``fetch_ret_ready`` is high
  while the decoder is free, so it takes at most one matched block every 7 cycles.
* Clock gates. Gates in place of hold multiplexers serve the tmax and best hit of every ray
  (32 gates), the hit tree's capture of the tile results, the result queue entries, the keys
  of the miss entries and the ray input register. These registers have no reset.
* Events. RAYS counts in the cycle after the accept, RESULTS at the port handshake, and
  LEAF_HITS and LEAF_FILLS in cycle 1 of the window. The leaf latency runs from the pop (the
  third cycle of the leaf step) to the first cycle in which tmax holds the result.
* Idle. The core is idle when all 32 slots are free. Records in the result queue do not count.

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

Resets are synchronous, because no ASAP7 scan flop has an asynchronous reset. Only control
registers are reset: valid flags, states, pointers, stack sizes, counters, the configuration
copy and the handshake flops. Datapath registers have no reset. They hold the per-ray data
words (tmax, best hit and stack contents), the record files, the cache lines, the pipeline
data of every unit and the whole tile, and each of them is written before it is read, under a
control register that does reset. The flops of the reset synchronizer have no reset either.
``core_rst_n`` is asynchronous at the pin and passes a two-flop reset synchronizer
(``mti_reset_sync``), whose output resets the core domain. ``fabric_rst_n`` follows the
AHB-Lite convention and is used directly in the fabric domain, so the slave leaves reset on
the same edge as the bus master. ``ray_ready``, ``res_valid``, ``fetch_req_valid`` and
``fetch_ret_ready`` are gated with the synchronized core reset next to the pins, so no
handshake completes at the edge at which the reset takes effect. A clock gate that serves a
register with a reset has its enable forced on by the reset of its domain, so the register
always sees its reset. ``test_mode`` forces every enable on.

The words that cross between the domains under a handshake, the held configuration in the
fabric and the counter snapshots in the core, have no reset, so that a reset of one domain
never moves a word that the other may be sampling. The held configuration is written only
with a request toggle, from the slave's registers, which do reset, and a counter register
reads zero until the first snapshot after a reset of either domain, so what the core loads
and what a counter read returns never depend on their state at power-up. The core's synchronizer of the fabric
reset is not reset by the core reset, so that the miss unit can tell both resets together
from a core reset alone.

The core holds its own copy of the configuration, the leaf table base (48 bits) and TIMEOUT (16
bits), which reset to 0 and 4096. A load that commits a base other than the current one, or
that carries the flush flag, is applied only when no ray is in flight and no fetch request is
unanswered, so every block that comes back late arrives before the base it was requested with
is replaced, and is dropped or fills a miss of that base. The first load after a core reset waits in the
same way whatever its base, because the core's reset base need not be the base of the requests
still out. ``ray_ready`` is held low from the cycle in which such a load is seen until it is
applied, and every cache valid flop clears in the cycle it is applied. Any other load is
applied at once. The core takes each load into one waiting register and acknowledges it there,
so it takes and acknowledges no later load until a load that waits for idle has been applied.
``cfg_valid`` clears on a core reset and sets with the first load after it,
and ``ray_ready`` stays low while it is clear. The register map, the crossings and the
behaviour of each reset are given in the interface specification.

Constraints
-----------

The constraints are written by level and mode. The functional and shift mode files set case
analysis and the shift periods, and then read the flow constraints of their level, which
create the clocks and the budgets. The flow reads the flow constraints alone. Budgets count
from the mean clock arrival at the macro's registers. Every port but the tile's broadcast inputs
has a minimum delay of 0, so hold is checked against a zero external hold.

Timing takes 5% OCV (derates of 0.95 and 1.05 on every cell and net). The SRAMs and
record files have a typical view only and take 10% on their cell delays. Every data input is
driven by a BUFx4 cell (a neighbouring block's port buffer) and both clock inputs by a BUFx8
cell (a leaf buffer of the SM's tree). Every output carries 6 fF, the input of a BUFx4 cell
(about 0.5 fF) plus 30 um of M4 or M5 before the first repeater at 0.17 fF per um (about
5.2 fF), rounded up. The driving cells are left out when a block's timing views are written,
because the model would count the clock driver into every arc.

============================================== =========== ========= ==========
ports                                          clock       input     output
============================================== =========== ========= ==========
``ray_valid``, ``ray_data``, ``ray_ready``     core_clk    400 ps    400 ps
``res_ready``, ``res_valid``, ``res_data``     core_clk    450 ps    450 ps
fetch request and return                       core_clk    550 ps    500 ps
AHB-Lite and ``fabric_rst_n``                  fabric_clk  1.0 ns    1.0 ns
``scan_in``, ``scan_out`` (chains 0 to 31)     core_clk    40%       45%
``scan_in[32]``, ``scan_out[32]``              fabric_clk  40%       45%
``scan_en``, ``test_mode``                     core_clk    20%
============================================== =========== ========= ==========

The port budgets of the functional ports come from the requirements and keep their absolute
values in shift mode. The scan ports lie beside the ray and result ports and take the same
share of their clock's period as those ports, 40% in and 45% out. At the 10 ns shift period
that is 4.0 ns and 4.5 ns, which leaves the macro more than 5 ns for a route across the die.
The scan ports are sampled only while ``scan_en`` is high and read only by the tester, so the
flow constraints cut their setup paths outside shift mode and keep their hold checks.
``scan_en`` and ``test_mode`` come registered from the SM's test controller at the south edge
and leave 80% of the cycle to the buffer tree across the die. Both sign-off modes hold them by
case analysis. The top's flow leaves both free, so that the shift paths get hold repair and
both trees get slew repair, since the flow's timer gives a constant net no slew. They change only
in test, where both clocks run at the shift period, so the top's flow constraints give their
setup paths ten core periods (a multicycle path of 10 for setup and 9 for hold, which keeps hold
on the launching edge). Without it the flow timed the ``scan_en`` tree to the far tiles at 1 ns
and missed by 63 ps, and with ``test_mode`` held at 0 its tree to the clock gates reached 588 ps
of slew in sign-off against the 320 ps limit.

The tile budgets are the project's own. One set of repeater registers at the middle of the
tiles' span (see Broadcast repeaters) drives every tile input, and its buffer trees reach the
farthest tile pins, 300 to 375 um away, in up to about 650 ps at SS. In a trial placement
that held these inputs to 400 ps, repair still left the farthest tiles (0, 9 and 11) at up to
497 ps. The tile captures these
inputs through its 16-to-1 select alone (Tile pipeline, cycle 0), so the top takes 650 ps and
the tile keeps 350 ps less uncertainty and setup. The history of this budget is DR-26 of the
design review.

The minimum delay of the broadcast inputs is 40 ps. The repeater registers are clocked with the
tiles' registers, so a new value leaves them one clock-to-output after the tiles' register arrival
and reaches a tile pin at least one buffer stage later. With a minimum delay of 0 each tile padded
its 750 input registers with hold buffers (79.7 um2 of the tile's cells in release 1.0, DR-46). One
tile netlist serves sixteen places, so the budget is taken from what most of the array sees, and
the top pads the branches to any tile that sees less, because its hold repair reads the tile's
views. The table gives, for each tile of release 1.0's routed top, the earliest arrival at its 730
broadcast pins less the arrival at its own clock pin and less the tile's reference register
arrival (72.5 ps at FF, 111.6 ps at SS), from ``make tile-input-arrivals``.

====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
tile   0      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
FF     107    56     101    36     51     51     56     46     64     100    80     112    147    81     92     80
SS     204    101    197    60     81     85     90     74     118    187    137    200    262    127    137    114
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Fifteen tiles see 46 ps or more at FF. Tile 3, in row 2 beside the repeater registers, sees 36 ps
on one pin and 40 ps or more on the others. The budget of 40 ps leaves the tile's input registers
about 20 ps of hold above the repair margin. The top's hold repair reads the pins' hold requirement
from the tile's views and pads any branch that arrives too early. On release 1.1's routed top the
same measure gives one pin of tile 7 at 36 ps at FF and every other pin at 41 ps or more (48 ps or
more at SS), and the flat timing check, which times every tile in its place with its own
parasitics, meets hold at FF with +9.9 ps (Routing and sign-off).

Tile results reach the hit tree's registers in the band one stage later. The farthest tiles,
in row 3, are about 200 um of route away (about 100 ps buffered on M4 and M5 at SS, from
2 kohm and 19 fF per 100 um), and with the tree register's setup, the uncertainty, derate and
margin the top takes 500 ps. The tile keeps 500 ps for its output register and its route to
the pin.

============================================ ========= =========
tile ports                                   input     output
============================================ ========= =========
``tile_index``, ``leaf_*``, ``ray_*``        650 ps,
                                             at least
                                             40 ps
``hit``, ``hit_t``, ``hit_b1``, ``hit_b2``             500 ps
``scan_in``, ``scan_en``, ``test_mode``      40%
``scan_out``                                           50%
============================================ ========= =========

The two clocks are asynchronous, and no clock groups are used, because they would remove the
bounds below. Each crossing either passes a synchronizer or carries a word held under the
request and acknowledge handshake, and is bounded to one period of the capturing clock, so a
held word settles before the synchronized request or acknowledge that qualifies it.

======================================== ========== =====================================================
path                                     bound      reason
======================================== ========== =====================================================
``core_rst_n`` to the reset synchronizer one core   asynchronous pin, only its release is bounded, hold
                                         period     is not checked
``fabric_clk`` to ``core_clk``           1.0 ns     request (three flops) and fabric reset status (two
                                                    flops) synchronizers and held configuration words
``core_clk`` to ``fabric_clk``           2.5 ns     acknowledge and status synchronizers and held
                                                    snapshot counters
``fabric_rst_n`` to the core's status    2.0 ns     the 1.0 ns input budget of the pin plus one core
synchronizer                                        period
======================================== ========== =====================================================

Each bound is a maximum delay that ignores clock latency. Hold is cut on the first three
paths, and the last keeps the hold check of the AHB-Lite budget. In shift mode the bounds
follow the 10 ns periods.

Scan
----

The macro has 33 scan chains, ``scan_in[32:0]`` on the west edge and ``scan_out[32:0]``
opposite on the east edge. In the RTL the scan path is wires only: ``scan_in[2k + i]`` feeds
chain i of tile k, whose ``scan_out[i]`` drives ``scan_out[2k + i]``, the tile ties its
``scan_out`` low, and ``scan_out[32]`` is driven by ``scan_in[32]``. The flow builds the
chains on the database.

* After the power grid, every DFFHQNx1, x2 and x3 is replaced by the SDFHx1, x2 or x3 of the
  same threshold voltage, with SE on ``scan_en``. The flops of the synchronizers (19 at the
  top) stay out of the chains.
* After global placement the chains are stitched by location. The tile's 2,799 flops are
  split at their median x into two chains of 1,400 and 1,399 flops, each ordered down and up
  columns 4 um wide.
* The top's core-domain flops are cut into 32 parts of equal count (at most one apart) by
  halving the longer side of their box five times. Each part is matched to one of the 32
  tile chain inputs, nearest pairs first and then by swaps while the summed distance falls.
  Part k is ordered in columns 8 um wide towards its tile pin and enters tile k/2 at
  ``scan_in[k mod 2]``. Chain 32 holds the 209 fabric-domain flops.
* Behind the clock tree, before any hold repair, each chain is stitched again. It keeps its
  flops, its head and its scan output, and its flops are taken leaf by leaf in falling order
  of their clock arrival, each leaf walked nearest first. A hop whose capture flop is clocked
  later than its launch flop needs hold delay, and the placement order had left about one hop
  in seven at the top going into a later leaf (DR-45).

A hop into a later leaf remains only where a chain leaves the tile's chain or where two leaves
arrive within a few picoseconds of each other. The hop from the tile into the top's first flop
cannot take a lock-up latch, because its launching flop lies inside the tile, so the hold repair
pads it. The ASAP7 scan flop has only a QN output, so every chain inverts, and the shift
simulation allows for it. The top has 11,746 core-domain scan flops, so every core chain takes 367 or 368 of
them, and the longest chain holds 368 + 1,400 = 1,768 flops, or 17.7 us of shift at 100 MHz.

Size
----

The requirements estimate about 26,000 cells per tile, about 17,000 of the top's own and about
433,000 for the macro. The plan replaces these estimates with the counts of the present RTL
(commit ``69e1a03``): 30,400 cells per tile and 50,900 of the top's own, the counts below rounded
up to the next hundred. The tile's count is that of release 1.1, whose synthesis uses the kit's
small inverting and-or gates, which take more cells and less area (DR-52).

Synthesis runs at the slow corner and is followed by a netlist step that replaces every gate with
one net on two inputs (design review, DR-40). Such a gate becomes the smallest gate of the reduced
function, the same gate with the repeated input of a term held at the term's neutral value by a tie
cell, or a pair of gates where the net sits in two terms. The top takes the first of these that
exists, and the tile the one of least area, ties counted. The top's counts are those of commit
``c80f30a`` and the tile's those of release 1.1.

========== ========= ======== ========= ========= =========== ========= ==========================
level      mapped    gates    cells     cells     area (um2)  flops     notes
           cells     reduced  added     after
========== ========= ======== ========= ========= =========== ========= ==========================
mti_tile   29,084    1,817    1,249     30,333    3,642.2     2,799     806 of the added cells
                                                                        are ties
mti_top    48,882    10,686   1,988     50,870    14,288.5    11,974    221 ties, 13 macros
                                                                        (6,728.7 um2), no tile
========== ========= ======== ========= ========= =========== ========= ==========================

With sixteen tiles the macro holds 16 x 30,333 + 50,870 = 536,198 synthesized cells, 24% over the
requirements' 433,000. Routed, it holds 16 x 32,611 + 87,706 = 609,482 cells without taps and
fill, 1.41 times the requirements' figure (release 1.1). The tile's small gates add cells and save
area: release 1.0 held 16 x 31,426 + 94,870 = 597,686 routed cells in 16 x 4,455.6 + 13,589.4 =
84,879 um2, release 1.1 holds 609,482 in 16 x 4,062.4 + 13,289.3 = 78,288 um2. The cells that the layout adds are counted by class at the end of this
section.

Cells by unit
~~~~~~~~~~~~~

The counts by unit come from a second synthesis of each level that keeps every unit as a module of
its own, with the same libraries and settings (``make synth-units-mti_top`` and
``synth-units-mti_tile``, outputs in ``build/<level>/units/``). They are mapped counts, taken before
the netlist step. Logic is not shared across the unit borders there, so the totals lie above the
flat mapped counts, 51,748 against 48,882 at the top (5.9%) and 30,405 against 29,084 in the tile
(4.5%). The flop counts are the same in both. The netlist step adds 1,249 cells to the tile and
1,988 to the top, and these are not split by unit. The tile's counts are those of release 1.1,
whose synthesis may use the kit's inverting and-or gates at the xp5 and xp67 drives (DR-52).

=============== ======== ======== ==========================================================
unit            cells    flops    what sets the size
=============== ======== ======== ==========================================================
mti_trav        29,141   5,700    the state of all 32 rays in flops, with the logic that
                                  writes and reads it by slot, and the footprint datapath
                                  of the node step (below)
mti_decoder     4,861    748      45 displacement registers, and 42 decoders, each an
                                  11-bit sum of two parents and a shifted correction
mti_hit_tree    4,159    1,387    capture registers for the 53 result bits of all 16 tiles,
                                  five four-way picks of six 25-bit compares each, the
                                  quarter merge
mti_bcast       3,918    1,573    the broadcast register and the 730 repeater registers,
                                  and the choice between the cached line and the fill
mti_ahb         3,525    902      eight 32-bit counters and LEAF_LAT_MAX with their snapshot
                                  registers, the configuration, held words, synchronizers
mti_fetch       2,806    516      8 miss entries with 26-bit keys, 16-bit wait counters and
                                  their compares, the 8 x 8 age matrix, the request count
mti_cache       1,160    274      9 SRAMs, 256 valid flops, the tag compare
mti_ray_in      806      236      free list, input register
mti_result      788      392      4 hit records of 96 bits
mti_leaf_queue  496      244      one cached job with its transform and ray constants
mti_ray_store   7        0        4 record files
mti_reset_sync  5        2
top level       76       0        handshake outputs gated with the core reset, ties
total           51,748   11,974
=============== ======== ======== ==========================================================

The traversal is more than half of the top. It keeps each ray's stack of four entries (path, mask
and level of each), its tmax, its best hit, its count of leaves in flight and its status bits in
flops, about 122 bits a ray. Every ray's state is written from the accept, the node return, the
leaf pop and the hit update, and it is read by slot after the issue, at the leaf pop, at the done
step, at the node return and ahead of the tmax compare (Traversal and Top pipeline), so the cost of
this state follows the ray count. Synthesized alone against its clock, without the top's port
budgets, the traversal maps to 26,472 cells with its 32 rays and to 19,692 with 16 rays (a copy of
the RTL with 16 slots, same settings). Each ray therefore costs about 424 cells and 122 flops, and
the 32 rays about 13,600 cells and 3,900 flops. The rest, about 12,900 cells and 1,800 flops, is the
footprint datapath of the node step: twelve 20 x 7 bit products of the shears and the origin, three
48-bit sums of four products, six 48-bit bound constants, eighteen grid terms and 36 sign tests of
29 bits, with their pipeline registers. The first part follows from the 32 rays in flight of the
requirements, and the second from the four footprint tests of every node step. Within the top's
unit synthesis the traversal takes 2,669 cells more than alone, which this split does not assign.

================ ======== ======== =========================================================
tile unit        cells    flops    what sets the size
================ ======== ======== =========================================================
mti_tile_vertex  10,128   888      three vertex units, each with three shear products of 20
                                   x 15 bits and two 48-bit sums and clamps per vertex
mti_tile_edge    7,091    354      six 16 x 16 bit edge products as carry-save trees, U, V,
                                   W and det, the inside test
mti_tile_interp  7,678    427      the T_n products (three 24 x 16 bit Booth products
                                   summed), T_n times r1 (42 x 18 bits), b1 and b2 (16 x 18
                                   bits)
mti_tile_norm    1,844    150      the leading one, four 35-bit aligners, Booth recoding
mti_tile_recip   905      18       seed table and refinement
mti_tile_lattice 652      0        six selections of lattice points and displacements by
                                   ``tile_index``
tile level       2,107    962      capture registers of the leaf and ray words, output
                                   registers
total            30,405   2,799
================ ======== ======== =========================================================

Size bars
~~~~~~~~~

Each level has two size bars. The project's floorplan check holds each level to 1.1 times its
planned count, buffers and ties aside: 33,440 cells for the tile and 55,990 for the top. The margin
of 10% covers what synthesis settings alone were seen to move. With the tied-input gates barred,
medium effort raised the top's count by 4.9% (54,471 cells against 51,944), and keeping the units
as modules raises the mapped counts by 3.0% in the tile and 5.9% at the top. A change of the cell
set larger than that calls for a new plan, as when barring the tied-input gates grew the tile by
12.6%, and as when the tile's small and-or gates raised its count by 6.1% (release 1.1). The check
counts the tile after global placement and the top after scan insertion: on release 1.1's
netlists, 30,124 and 50,545 cells in a run of the CI steps on a clean clone of commit ``0966c5b``.

The sign-off's size check allows 1.5 times the locked ``cells`` (52,000 for the tile and 34,000 for
the top), or 78,000 and 51,000 synthesized cells, buffers and ties aside. The top passes it with
50,841 cells, 159 below the bar (sign-off ``size`` on the synthesis of commit ``c80f30a``), and the
tile lies far below its bar.

Cells added by the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The layout adds cells to each level. ``checks/cell_classes.py`` counts a DEF's cells by class from
the names that the flow gives its cells (hold and port buffers, the clock tree, repair) and from
their masters (ties, taps, fill). Broadcast repeaters are the layout's buffers and inverters
between a register and a tile's ``leaf_*`` or ``ray_*`` pins. Given the DEFs of both levels, the
script also gives the macro's total. The synthesis row falls below the synthesized count, because
repair removes some of the synthesized buffers and replaces some gates.

=========================== =========== =========== =========== ===========
class                       mti_tile    mti_tile    mti_top     mti_top
                            placed      routed      placed      routed
=========================== =========== =========== =========== ===========
synthesis                   29,295      29,216      49,379      48,863
timing repair               1,465       1,580       15,758      12,885
broadcast repeaters         0           0           22,004      17,288
hold buffers                1           10          93          6,313
port buffers                0           792         0           355
clock buffers and gates     0           135         0           1,429
tie cells                   878         878         573         573
total, taps and fill aside  31,639      32,611      87,807      87,706
taps                        1,088       1,088       15,998      15,998
fill and decap              0           30,730      0           216,646
=========================== =========== =========== =========== ===========

The columns come from ``5_place`` and ``9_final`` of the tile and the top of release 1.1. At
placement the broadcast repeaters are a quarter of the top's cells, because each of the 730
broadcast nets reaches sixteen tiles across the die (Broadcast repeaters). Nearly all of the top's
hold buffers are added after placement, 6,313 cells and 521.0 um2 in the routed top. Release 1.0
held 985 hold buffers in each tile and 12,035 at the top (2,257.3 um2 in the macro). The chains
stitched behind the clock tree (DR-45) and the tile's input budget (DR-46) leave 533.1 um2, and
``make hold-cells`` counts them by the pins that their chains load.

Floorplan
---------

The flow computes every size from the synthesized netlist and finds macros and ports by query, so
the figures move with the RTL. The figures of this section come from the placements of the
netlists of run G of the run record *Top closure without tied-input gates*, release 1.0's. The top is
placed on the views of the routed tile, whose pins differ from those of the placed tile (design
review, DR-27). Every timing figure below is taken at placement with ideal clocks and the SRAMs'
typical-only models, so it is an estimate. The figures after the clock trees and routing are
given in Clocking and in Routing and sign-off.

======================= ========= ========== ========= ========== ============
placement               WNS (ps)  TNS (ps)   hold (ps) cells      area (um2)
======================= ========= ========== ========= ========== ============
mti_tile                +8.5      0.0        +5.6      29,930     4,317.2
mti_top                 -26.2     -26.2      +5.0      89,160     12,552.7
======================= ========= ========== ========= ========== ============

Hold is repaired after setup at placement with a margin of 5 ps at both levels, and again
behind the clock tree. The top's only failing path runs from a tile result register of the hit
tree through its first-level pick into ``l1_best``, 25 cells deep, ten of them ``OA222x2`` gates
written by the netlist step. Placements of one netlist have moved by 50 to 60 ps at single units,
so the figure is not a stable margin, and the path meets setup after the clock tree (+1.3 ps).

Tile outline
~~~~~~~~~~~~

The tile is square. Its side was sized for 58% starting utilization of the netlist with scan at
the time, whose cells took 3,872.5 um2. Each flop grows by 0.0729 um2 when it becomes a scan flop
(SDFHx1 is 1.35 x 0.27 um, DFFHQNx1 1.08 x 0.27 um)::

    A_scan = 3,872.5 + 0.0729 x 2,799 = 4,076.5 um2
    core   = sqrt(4,076.5 / 0.58) = 83.84 um
    side   = 83.84 + 2 x 0.54 = 84.92 um, rounded to 0.024 + 0.048 k: 84.936 um

The side is an odd number of half M4 pitches, so a copy mirrored about x keeps its side pins
on the top's M4 tracks (pitch 0.048 um, offset 0.012 um). The core is 83.808 x 83.700 um from
(0.54, 0.54), whole sites of 0.054 um and whole rows of 0.27 um.

The side is held at 84.936 um, because the chip's floorplan places the macro and the top's
outline rests on it. Release 1.0's netlist took 4,205.5 um2 with scan and started at 60.0% of the
core, because the netlist step for tied-input gates had grown it by 126.7 um2 after the outline was
sized (DR-40, DR-52). Release 1.1's tile synthesis may use the kit's inverting and-or gates at the
xp5 and xp67 drives, and its netlist takes 3,642.2 um2, or 3,846.2 um2 with scan, and starts at
54.8%. The floorplan check holds the side at 84.936 um and bounds the utilization after global
placement at 60%, and reads 55.8%. The tile reaches 56.4% after placement and 57.9% routed, with
taps every 25 um and a placement density of 0.70. A tile sized by the rule for this netlist would
have a core of sqrt(3,846.2 / 0.58) = 81.43 um, so the held outline leaves the tile 3.2 points
under the rule.

A tile has 794 pins: 730 broadcast inputs (``leaf_valid``, ``leaf_disp``, the corner and edge
vectors and the ray transform), 53 result outputs, the clock, ``tile_index``, two scan inputs
and outputs, ``scan_en`` and ``test_mode``. They lie on the north edge on M5 and on the north
halves of the side edges on M4, with ``core_clk`` in the middle of the north edge. The pin placer
chose the places of release 1.0. Since then the flow gives every pin of both levels the shape that
release 1.0's abstract gives it, from the pin tables in ``checks/release_1_0/``, because the placer
assigns pins by the netlist and moved 1,272 of the tile's pin shapes with the netlist of release 1.1
(DR-56). At one pin
per four tracks (0.192 um) the north edge holds 442 pins and each half side edge 221, 884 in
all. Signals route on M2 to M5 and the clock on M4 and M5.

Top outline and regions
~~~~~~~~~~~~~~~~~~~~~~~

The top is six tile columns wide with 5 um margins and channels of at most 10 um, and 1.6
times as wide as it is high. Widths are rounded up to 0.432 um (sites and tracks), heights to
2.16 um (rows and tracks), and the tile pitch down to the 0.048 um track::

    width  = 2 x 5 + 6 x 84.936 + 5 x 10 = 569.616 um, rounded up: 569.808 um
    height = 569.808 / 1.6 = 356.13 um, rounded up: 356.400 um (aspect 1.599)
    pitch  = floor((84.936 + 10) / 0.048) x 0.048 = 94.896 um, channels of 9.96 um
    band   = 266.304 - 184.968 = 81.34 um

The core runs from (5.022, 5.13) to (564.786, 351.27). Columns 1 to 6 start at x = 5.040,
99.936, 194.832, 289.728, 384.624 and 479.520 um.

================ ==================== ======== ===============================================
region           y (um)               height   contents
================ ==================== ======== ===============================================
row 1            266.304 to 351.240   84.94    six tiles, MX, pins facing south to the band
hub band         184.968 to 266.304   81.34    all other core logic, west to east in data-flow
                                               order: ray input and record files, traversal,
                                               leaf queue and cache SRAMs in the centre,
                                               decoder, broadcast, hit tree, result
row 2            100.032 to 184.968   84.94    six tiles, R0, pins facing north to the band
channel          90.072 to 100.032    9.96
row 3            5.136 to 90.072      84.94    four tiles in columns 1 to 4, R0, and the
                                               south-east annex in columns 5 and 6 (AHB slave,
                                               reset synchronizers, clock root, keep-out)
================ ==================== ======== ===============================================

The band height is what the 1.6:1 outline leaves after three tile rows, so it is not sized by
its logic. The top's own cells take 7,767.1 um2 at the floorplan and 8,638.7 um2 with scan, in
about 71,000 um2 of core outside the macros, 12.1% at the start and 17.5% after placement.
Placement adds 3,914.0 um2, of which the broadcast trees take 2,374.4 um2 (22,443 buffers and
inverters).

Tiles
~~~~~

The first level of the hit tree merges tiles 4g to 4g + 3 (group g), so each group stands
together. Against a floorplan that numbered the tiles row by row, this lowered the TNS of the
placed top from -32.3 ns to -20.6 ns.

======= ======================================== ================
group   tiles                                    place
======= ======================================== ================
0       0 and 1 in row 1, 2 and 3 in row 2       columns 1 and 2
1       4 and 5 in row 1, 6 and 7 in row 2       columns 3 and 4
2       8 and 9 in row 1, 10 and 11 in row 2     columns 5 and 6
3       12 to 15 in row 3                        columns 1 to 4
======= ======================================== ================

Row 1 is placed at y = 266.304 um in MX, row 2 at 100.032 um and row 3 at 5.136 um in R0.
Row 3 takes its broadcast and result wires from the channel between rows 2 and 3 and over
row 2 on M6 and M7, which the tiles do not use.

Broadcast repeaters
~~~~~~~~~~~~~~~~~~~

The 730 repeater registers that drive the tile inputs are placed by the flow before global
placement, spread over a box at the middle of the tiles' span (x from 254.7 to 314.7 um,
y from 187.0 to 202.6 um, 13 to a row) between the band's south edge and the SRAM row. They
are held fixed through global placement and released for legalization. The flow finds them
from the tiles' ``leaf_*`` and ``ray_*`` pins back through buffers and inverters.

The placer cannot be left to place them. A repeater register lies inside the box of its
sixteen tile loads, where its position does not change the length of its output net, so it
drifts towards the source of its input next to the record files, and its tree must then
cross the die from one corner. A placement region for the registers fails as well, because
the buffers that repair adds on their nets join the region and legalization pulls them back
into it (run record *Top placement: broadcast repeaters and scan enable*).

SRAMs and record files
~~~~~~~~~~~~~~~~~~~~~~

A cache SRAM is 16.72 x 42.0 um with its pins on M4 along its west edge, so it stands
upright (R0 or MY only). The nine SRAMs form one row centred in x and in the band's height
(y = 204.624 um, x from 175.152 to 394.816 um): four pairs, each an MY and an R0 macro with
their pin edges facing a 12 um channel, 3 um apart, and the ninth in R0 with a 12 um channel
on its west. About 17 um of rows remain above and below the row outside its 2 um halo.

A record file is 6.08 x 16.8 um with its pins on the west edge. The four files stand 30 um
from the west core edge next to the ray input, as two MY and R0 pairs around an 8 um
channel, stacked 3 um apart about the band's middle (x = 35.040 and 49.152 um, y = 207.312 and
227.136 um).

Pins
~~~~

======== ===== ================================================== ===============================
edge     pins  ports                                              placement
======== ===== ================================================== ===============================
west     227   ``ray_valid``, ``ray_ready``, ``ray_data[0]`` to   M4, in this order, centred in
               ``ray_data[191]``, ``scan_in[0]`` to               the band at a pitch of
               ``scan_in[32]``                                    0.336 um (seven tracks)
east     131   ``res_valid``, ``res_ready``, ``res_data[95:0]``,  M4, each at the y of its west
               ``scan_out[32:0]``                                 partner
north    564   the fetch request and return ports                 M7, in a window of
                                                                  564 x 0.192 = 108.29 um
                                                                  centred on the die
south    92    ``core_clk`` 1 um west of the keep-out,            M7
               ``scan_en`` and ``test_mode`` in the channel
               of row 3 nearest the middle of the tiles, and
               under the annex ``core_rst_n``, ``fabric_clk``,
               ``fabric_rst_n`` and AHB-Lite
======== ===== ================================================== ===============================

``res_data[n]`` lies at the same offset on the east edge as ``ray_data[n]`` on the west edge,
``res_valid`` and ``res_ready`` opposite ``ray_valid`` and ``ray_ready``, and ``scan_out[n]``
opposite ``scan_in[n]``, so mirrored SMs route both ports through one channel. The 227 west
pins span 75.9 um of the band's 81.34 um, so both ports enter the band without crossing a
tile. ``scan_en`` and ``test_mode`` stand between columns 3 and 4 so that their buffer trees
reach the farthest tiles by the shortest way. From under the annex the tree to tile 0 missed
its budget. Signals route on M2 to M7 and the clock on M4 to M7.

Channels and keep-out
~~~~~~~~~~~~~~~~~~~~~

The channels between tile columns and between rows 2 and 3 are 9.96 um wide and hold
repeaters and clock buffers. A 20 x 20 um keep-out fills the south-east corner of the die
(x from 549.808 to 569.808 um, y from 0 to 20 um) for the SM's thermal and process monitor. It
carries a placement blockage and an obstruction on every routing layer, the rows stop at its
west edge, and no pin lies on its 20 um of the south or east edge.

Clocking
--------

``core_clk`` enters on the south edge 1 um west of the keep-out (x = 548.808 um). The root
buffer sits in the annex. The trunk runs west in the annex to the channel between columns 4
and 5 (x = 379.6 um) and climbs it. Where it crosses the channel between rows 2 and 3 a
branch feeds row 3 along that channel, because the tiles of row 3 have their clock pins on
their north edges. In the band the trunk feeds a spine rooted at the band's centre
(x = 284.9 um), with one drop per tile column that serves the row 1 tile, the row 2 tile and
the band flops of that column.

========================================= ============= ======================================
path                                      length        segments (um)
========================================= ============= ======================================
pin to the tile of row 3, column 1        about 601 um  169 west, 95 north, 332 west, 5 to the
                                                        pin
pin to a tile of row 1 or 2, column 1     about 768 um  169 west, 226 north, 95 to the spine
or 6                                                    centre, 237 along it, 41 to the pin
========================================= ============= ======================================

The insertion delay from the pin to every flop, tiles included, is at most 595 ps at SS and
at FF. A tile's own tree may take 180 ps, which leaves 415 ps from the pin to the tile clock
pins. At 0.42 to 0.51 ps per um for a buffered M7 route at SS (the rate used in the design
review) the longest path takes 323 to 392 ps, which leaves 23 ps at the slow end. The shorter
row 3 branch is padded to the same latency, and the band flops are balanced against the tile
flops, not against the tile pins. The 100 ps of skew is shared as follows (an allocation of
this plan).

============================================== ======
part                                           skew
============================================== ======
inside a tile                                  40 ps
between the clock pins of the 16 tiles         30 ps
top flops against the tile flops               30 ps
============================================== ======

``fabric_clk`` enters on the south edge under the annex and has a small tree of its own
there. It has no insertion limit, but the tree is kept short to meet the 1.0 ns AHB-Lite
budgets.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's tree is built by the tree builder from SLVT buffers (BUFx4, BUFx8 and BUFx12f,
with a BUFx16f at the root), with at most 24 registers a leaf and a skew target of 30 ps. It
is routed on M4 and M5. While the tree is built its wires are estimated on M5, because the
platform's clock resistance of 51 ohm per um would overstate the insertion delay. The
constraints are then read again with the tree marked as built, so the port budgets count from
the registers' mean arrival.

The figures below are from the routed tile with its extracted parasitics and the 5% derates.
The flow's figures come from the present tile and the others from the sign-off of the tile of
commit ``4b3ac75`` (run record *Tile clock tree, routing and first sign-off*).

============================================ ============ ============ ============
figure                                       SS           TT           FF
============================================ ============ ============ ============
register clock arrival, flow (ps)            108 to 138   83 to 107    69 to 91
mean register clock arrival, sign-off (ps)   124.8
register clock skew, sign-off (ps)           9.2
clock slew, sign-off (ps)                                 26.1
============================================ ============ ============ ============

The tree stays within the tile's shares of insertion delay and skew at every corner.

Top clock tree
~~~~~~~~~~~~~~

The trunk, the row 3 branch and the band spine are placed by the flow itself
(``flow/clock_top.tcl``), from the positions of the tiles, the macros and the pin. They use
BUFx16f SLVT cells about 130 um apart. Their nets are left to the router within the clock
layers (M4 to M7), because no standard command holds a net to M7. Each column drop ends in
two taps. The tree builder builds the tree of the column's top registers on one of them. The
other drives the two tiles of the column directly, with no tree below it, because a tile's
registers are clocked one tile insertion after its pin. That insertion is taken from the
tile's timing view as the mean of its shortest and longest clock path (115 ps at SS), and the
register trees below the first taps take about as long.

The trees behind the 58 clock gates and the ``fabric_clk`` tree are built first, so the tap
trees count the gates' insertion. A gate whose registers lie under more than one drop is
copied into each of those drops with the same enable (102 copies). Every tap that comes early
is then padded with BUFx4 delay buffers, until its registers or its tiles' registers arrive
with those of the latest tap (55 buffers). The SRAM and record file clock pins stay off the
tree while it is built. Each then takes a clock buffer of its own beside the pin, of the leaf
buffer's cell and driven from that buffer's input, where the leaf is that of the nearest
free-running register, one pin to a leaf. Hung on the leaf nets themselves, as in release 1.0, two
pins 22 and 36 um from their registers raised those leaves' clock slew at TT to 74.3 ps, above the
sign-off's 60 ps (DR-55).

The figures below are placement estimates with the clock wires priced on M5 and the 5%
derates, the early arrival on the left of each range and the late on the right (run record
*Top clock tree and global route*, run ``spread_srams``).

====== ================= ================= ================= ===========
corner top registers     tile clock pins   tile registers    spread over
       (ps)              (ps)              (ps)              all (ps)
====== ================= ================= ================= ===========
SS     434.4 to 554.9    348.5 to 414.7    455.3 to 538.1    120.5
FF     287.8 to 396.9    250.9 to 301.0    321.4 to 383.5    109.1
====== ================= ================= ================= ===========

Every register, tiles included, is clocked within 595 ps at both corners, and the tile clock
pins stay within the share left to the top. The spread over all registers exceeds the skew
allowed. About 50 ps of it comes from the early and late derates over some 500 ps of clock
path, which the skew allocation above does not count. A clock gate is clocked ahead of its
registers by its gated tree, so its enable path loses that delay from the cycle (design
review, DR-28). On release 1.1's routed top the project's clock check, which times every flop
with the derates and removes the pessimism of the shared path, measures 529.2 ps of insertion and
107.5 ps of skew at SS and 372.4 ps and 92.5 ps at FF over 56,539 flops, so the skew at SS exceeds
its limit (design review, DR-58). The top's timing after the tree
is given in Routing and sign-off.

Routing and sign-off
--------------------

The tile's signals are routed on M2 to M5 and its clock on M4 and M5. Fill and decap cells
go into every row before detailed routing, so the router sees them. The global route takes a
capacity adjustment of 20%, because 25% left 5 tracks of overflow at the middle of the north
edge, where the clock pin meets the densest row of input pins. Detailed routing may start with up
to 20 tracks over that reserve, each on an edge with free tracks, and never with an edge short of
tracks. Setup is repaired behind the tree and on the global routes with margins of 20 ps. The GDS
is merged by KLayout from the kit's cell GDS, without timestamps, so the same DEF always gives the
same file. The timing views at SS, TT and FF are written from the routed database with its
extracted parasitics, each corner in a session of its own.

The tile of release 1.1 routes with 1 track over the reserve at global route and no
router violation. On its extracted wires the flow measures +28.5 ps of setup at SS and +9.1 ps of
hold at FF, with 32,530 cells and 4,083.8 um2. Release 1.0's tile measured +30.2 ps and +8.1 ps with
31,426 cells and 4,455.6 um2. The whole sign-off is part of ``make signoff``. The release runs of
release 1.0 and 1.1 gave the tile SIGNOFF PASS with the release bars (run records *Release 1.0:
clean run of commit 271d61d* and *Release 1.1: clean run of commit 47753af*). The first whole sign-off of ``mti_tile`` passed on the routed tile of commit ``4b3ac75``
(run record *Tile clock tree, routing and first sign-off*), with these figures.

======================================== ==============
figure                                   value
======================================== ==============
setup slack at SS (ps)                   +31.5
setup slack at TT (ps)                   +113.2
hold slack at FF (ps)                    +9.8
hold slack at SS (ps)                    +26.5
global route overflow                    0
router violations                        0
cell area (um2)                          4,335.7
wire length (um)                         131,480
======================================== ==============

On that tile the flow's own slacks on the extracted wires lay within 3 ps of the sign-off's, and
the sign-off's DRC deck ran on 36 of the tile's 81 windows of 10 um, so the other 45 were not
checked. Release 1.1's netlists were also placed from a second seed (``PLACE_SEED=2``) and taken
through the sign-off's slack check and the flat timing check, and its bars are judged on the worse
of the two layouts.

The top is routed on M2 to M7 and its clock on M4 to M7, on the routed tile's views (run records
*Top clock tree and global route*, *Top global route on the routed tile's views* and *Top layout
to GDS and sign-off*). The first global route, with an adjustment of 20%, overflowed at the
band's south edge above the broadcast repeater registers (design review, DR-32). Spreading the
repeaters along the cache SRAM row and limiting the design repair on the routes to the nets that
break a limit cut the overflow to 319 tracks, over cache SRAM 5, where traffic between the two
halves of the band crosses.

============================== ============ ============ ============ ==========
top run                        WNS (ps)     TNS (ps)     hold (ps)    overflow
============================== ============ ============ ============ ==========
clock tree, placement          -86.8        -5,387.6     +2.6
estimates (``spread_srams``)
first global route, before     -425.0                    -32.2        4,932
repair (``routed_views``)
global route, repeaters        -170.7       -15,842.9    -7.9         661
spread, full repair
(``strips_220``)
global route, limited repair   -63.1        -918.8       +2.4         319
(``repair_limits``)
============================== ============ ============ ============ ==========

Every edge of that route was one to three tracks over the adjusted capacity and still had free
tracks. The top's cells fill about 7% of its core, so every layer of the top keeps a routing
reserve of 0.10 instead of 0.20. The global route stage fails on any edge short of tracks, and on
more than 200 tracks over the reserve. Detailed routing then closes without a violation.

An ECO stage follows the detailed route. It opens the routed top with its extracted parasitics,
removes the fill, gives every input port that meets logic a buffer, repairs the nets that break a
slew or capacitance limit, then setup and hold, legalizes, reroutes the changed nets and fills
the rows again. It repairs only the nets that break a limit, because a full design repair
buffered 5,748 nets and took the top from -9.4 to -76.3 ps. The ECO's setup margin is 20 ps and
its hold margin 10 ps, and setup is repaired a second time after the hold buffers. The GDS is
merged by KLayout with the routed tile's GDS. The kit ships no layout for its SRAMs and record
files, so those cells stay empty.

Hold on the core-clocked data inputs that have no exception of their own (the ray, result, fetch
and scan ports) is repaired in the ECO stage alone. The port budgets count from a reference
register's clock, and at global route the estimate put the decoder's capture registers 35 to
42 ps behind hold against it at FF, while the extracted layout gave the same paths about 60 ps of
hold to spare. Hold buffers added at global route therefore took the setup slack of the
``fetch_ret_data`` paths into the decoder (design review, DR-43).

The table compares the last three layouts made before the netlist step existed with run G's,
which release 1.0 rebuilt. They are the layouts of the frozen RTL (commit ``5946a37``), of the decoder's clock gates
opened while idle (commit ``69e1a03``, DR-28) and of the M8 and M9 straps at 10.8 um (commit
``d446620``, DR-39), and run G of the run record *Top closure without tied-input gates*. The
flow's figures are at SS with extracted parasitics, hold at FF.

============================== ============ ============ ============ ============
figure                         ``5946a37``  ``69e1a03``  ``d446620``  ``b33f3f2``,
                                                                      run G
============================== ============ ============ ============ ============
synthesized cells              48,658       48,882       48,882       50,870
tracks over the reserve at     57           22           18           79
global route
setup after the ECO (ps)       -19.3        +4.7         +11.0        +20.5
hold after the ECO (ps)        +10.4        +10.1        +9.6         +10.6
router violations              0            0            0            0
cells after the ECO            89,561       88,779       86,965       94,870
cell area after the ECO (um2)  13,202.3     12,874.2     12,806.1     13,589.4
============================== ============ ============ ============ ============

On the layout of run G the sign-off's slack and electrical checks pass (``signoff run --only
slack,electrical``), with setup slack of +22.3 ps at SS and +128.4 ps at TT and hold slack of
+10.7 ps at FF and +16.0 ps at TT. Release 1.0 is the whole sign-off of this layout: one
``make signoff SIGNOFF_FLAGS=--release`` of commit ``271d61d`` from a clean checkout on an empty
build folder, which rebuilt it and gave SIGNOFF PASS at both levels with the release bars
(run record *Release 1.0: clean run of commit 271d61d*).

======================================== ============== ==============
release 1.0, sign-off figures            mti_tile       mti_top
======================================== ============== ==============
setup slack at SS (ps)                   +34.8          +22.3
hold slack at FF (ps)                    +7.5           +10.7
power, typical corner (mW)               13.84          340.9
static drop, VDD and VSS                 0.095%, 0.089% 1.85%, 1.97%
cell area (um2)                          4,455.6        13,589.4
DRC windows checked                      36 of 81       411 of 2,052
======================================== ============== ==============

Release 1.1 is commit ``47753af``, whose release run gave SIGNOFF PASS at both levels with the
release bars (run record *Release 1.1: clean run of commit 47753af*). The release run of its first
candidate, commit ``1bd30d3``, had failed the top's ``clocks`` check on the clock slew of two leaves
(DR-55), and that design failed the own ``release_pins`` check (DR-56); the candidate ``94709c7``
fixed both, and ``47753af`` adds only its record file.

======================================== ============== ============== ============== ==============
release 1.1, sign-off figures            mti_tile,      mti_top,       mti_tile,      mti_top,
                                         ``1bd30d3``    ``1bd30d3``    ``47753af``    ``47753af``
======================================== ============== ============== ============== ==============
setup slack at SS (ps)                   +30.4          +21.4          +32.5          +41.9
hold slack at FF (ps)                    +9.8           +8.6           +8.9           +11.8
setup and hold, seed 2 (ps)              +33.1, +8.5    +23.6, +11.5   +27.0, +8.8    +30.1, +11.3
clock slew at TT (ps)                    pass           74.3, fail     24.9           26.8
power, typical corner (mW)               13.16          330.5          13.70          336.5
static drop, VDD and VSS                 0.103%, 0.082% 1.85%, 1.97%   0.089%, 0.089% 1.85%, 1.97%
cell area (um2)                          4,062.4        13,289.3       4,083.8        12,766.7
DRC windows checked                      36 of 81       not reached    36 of 81       411 of 2,052
======================================== ============== ============== ============== ==============

The seed 2 figures of ``47753af`` come from staged builds of its design (candidate ``94709c7``).

Before it, the whole sign-off of ``mti_top`` gave SIGNOFF PASS on the layout of commit
``d446620``, with the tile's passing run beside it (run record *Top layout to GDS and sign-off*).
The first whole run, on the layout of the frozen RTL, failed in ``slack``, ``ir`` and
``crossings``, which the two later commits and a listed crossing fixed. The figures of that
passing run are these.

======================================== ==============
figure                                   value
======================================== ==============
setup slack at SS (ps)                   +21.3
hold slack at FF (ps)                    +9.2
power, typical corner (mW)               340.0
static drop, VDD and VSS                 1.85%, 1.97%
cell area (um2)                          12,806.1
wire length (m)                          2.09
DRC windows checked                      411 of 2,052
======================================== ==============

On that layout the DRC deck ran on a fifth of the top's windows of 10 um, drawn by the command,
and left 327,569 markers in 15 rules that stock blocks break too unjudged. It has been judged on
one draw only.

Power grid
----------

=========== ============================================ ==========================================
level       straps                                       connection
=========== ============================================ ==========================================
mti_tile    M1 and M2 rails, M5 straps 0.12 um wide,     the M5 straps are the tile's supply pins
            VDD and VSS 0.072 um apart, 2.16 um pitch
mti_top     M1 and M2 rails, M5 0.12 um at 5.4 um, M6    M9 straps are the macro's supply pins,
            0.288 um at 5.4 um, M7 0.544 um at 10.8 um,  tiles join the M6 straps from their M5
            M8 and M9 1.6 um at 10.8 um, record files    pins, SRAMs and record files join the M5
            M5 0.12 um at 1.08 um of their own           straps from their M4 pins
=========== ============================================ ==========================================

The vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um and those between M8 and M9
0.114 um.

The static IR drop is limited to 3% per rail, or 18.9 mV at 0.63 V, and the drops of the two
levels add. The limit is shared as 0.5% (3.15 mV) inside a tile and 2.5% (15.75 mV) at the
top, because the tile is small and densely strapped while the top carries the whole current
over 570 um. Both shares stand in the locked limits of their level.

=================================== ========= ========= ========
load                                power     current   count
=================================== ========= ========= ========
cache SRAM (fakeram_256x64)         2.0 mW    3.17 mA   9
record file (fakeregfile_32x46)     0.6 mW    0.95 mA   4
all macros                          20.4 mW   32.4 mA
=================================== ========= ========= ========

Inside a tile the rails of M1 and M2 in parallel have 27.9 ohm per um. A rail between two
M5 straps of pitch p, fed at both ends and carrying the current of a 0.54 um row pair, drops
J x 0.54 um x 27.9 ohm/um x p^2 / 8 at a current density J, which is 1.05 mV at 120 uA/um2
with p = 2.16 um. An M5 strap of 0.12 um (3.86 ohm per um) collects 2.16 um of width between
the points where the top's M6 straps of its net land on it, 5.4 um apart, and drops 3.15 mV
alone at 104 uA/um2. Rails and straps together reach the tile's 3.15 mV at about 80 uA/um2,
or about 350 mW per tile (a hand estimate).

The sign-off measures the routed tile's power on its final netlist with extracted parasitics,
at the typical corner, with the activity of the tile testbench's ``stream`` run. The static
drop is then analysed at that power.

=================================== ============
figure                              ``4b3ac75``
=================================== ============
power                               13.8 mW
static drop on each supply net      0.10%
=================================== ============

Both lie far inside the hand estimate and the tile's share of the drop. Sixteen tiles draw
about 221 mW, which the top's grid carries to the tile straps.

The densest load at the top is the SRAM row in the band centre, 28.6 mA in about 220 x 42 um.
The M8 and M9 pitch is the same over the band as over the tiles, and the top's 15.75 mV is
checked by the static IR analysis of the sign-off with the macro figures above and each tile's
power from its own sign-off run (13.83 mW, 221 mW for sixteen). The analysis feeds each SRAM
and record file at one node of its M4 pins, so a 6 um wide record file crossed by a single
strap of each net read 34.5 mV. The record files therefore have M5 straps of their own at
1.08 um, and the core straps end at their edges. The drop that remained was local to the
record files at the band's west end, where up to 6 mA ran along one M8 strap between M9 straps
21.6 um apart, so M8 and M9, which carry no signals, are strapped every 10.8 um.

=================================== ============
figure                              ``d446620``
=================================== ============
power, sixteen tiles included       340.0 mW
static drop on VDD                  1.85%
static drop on VSS                  1.97%
=================================== ============

These are the sign-off's figures on the layout of commit ``d446620``, the top's last whole
sign-off, and the tile's are those of commit ``4b3ac75``. With the tile's 0.10% the macro's drop is
at most 2.07% of its 3%.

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

The reset and crossing rules have directed checks. In the base run, and twice in the
core_reset run across a core reset, the L1 holds back the blocks of the old mesh until a ray
of the new mesh has missed the same keys, and the new ray's record must match the model for
the new mesh. The core_reset and fabric_reset runs bring the macro up with either reset
released first, reset the fabric at several points of the reload after a core reset, and make
configuration writes, SNAPSHOT writes and counter reads with the core in reset, each of which
must end within 8 cycles. The core_reset run also resets the core while a base change waits
for idle, and the first ray after the reset must fetch from the new base. Two assertions in the RTL check the crossings: the held
configuration must not change from a request toggle until the core has taken the load or seen
the fabric reset, and the snapshot words must not change in the cycle in which a counter read
takes them. The fabric_reset run resets the fabric just after base writes, and the core_reset
run resets the core inside a read's wait state, to give both a chance to fire.

``tests_per_cycle`` is measured at the ports. While the window phase of the sustained run goes on,
the bench takes a counter sample over the bus about every 30 core cycles, a SNAPSHOT write followed
by reads of CYCLES, LEAF_HITS and LEAF_FILLS. A sample is in the steady state when the phase has
broadcast at least 16 and at most 236 of its 252 cached leaves, which leaves out the leaves in which
the rays in flight build up and drain. The figure is 64 times the LEAF_HITS difference over the
CYCLES difference of the longest pair of steady samples whose CYCLES difference is a multiple of 4.
The broadcast slot starts a window at most every fourth cycle and LEAF_HITS counts a cached leaf
once in its window, so a span of 4n cycles holds at most n leaves and the figure cannot exceed 16.
The run fails when no such pair exists, when LEAF_FILLS changed between the two samples, when the
span holds more leaves than windows, or when the figure is below 16. An earlier form counted 64
tests for each result over the span of the results and read 16.26, above what sixteen tiles can
run (design review, DR-41).

``leaf_update_cycles_max`` is the largest LEAF_LAT_MAX read in the run, and every traffic counter
check fails when LEAF_LAT_MAX reads above 32. The steps run checks the node-step spacing at the
ports: two lone rays that pop no leaf, with s1 and s2 node steps, differ in result latency by
exactly 6 (s2 - s1) cycles.

The sign-off's design check keeps the top testbench at the ports, so a probe bench wraps it
unchanged and watches the macro inside. Over the top bench's throughput window every tile must
test in every cycle, and the tile tests over the cycles give the figure again. Every cached leaf
is timed from its pop to its ray's tmax write and must take at most 32 cycles, and at every
counter check LEAF_LAT_MAX must equal the longest latency the probe bench measured since the core
reset. ``make check-throughput`` runs the probe bench on the seven runs that have cached leaves
(workload, mixed, backpressure, config, core_reset, fabric_reset, slot), and CI runs it.

On the RTL of commit ``69e1a03`` with the benches of commit ``fc88085``, all eleven runs pass in
the sign-off's bench check and on the synthesized and routed netlists in its gate-level
simulation. The sustained run reads 16.00 tests per cycle (210 leaves from CYCLES 259 to 1099,
840 cycles) and ``leaf_update_cycles_max`` 25, and the longest cached leaf of any run takes
29 cycles. The probe bench counts 13,440 tile tests in those 840 cycles, 840 in each tile, and
LEAF_LAT_MAX agrees with it at all 13 counter checks (run record *Top bench throughput and leaf
latency figures*). The top's coverage over both benches is 99.22% of lines and 98.61% of
branches.

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and
must catch 26 and 14 of them. At the top the draw includes the tiles, and every mutant runs
all eleven runs of the top testbench.

========= =============== ================ ========== =================
level     caught, all     caught, control  survivors  run record
========= =============== ================ ========== =================
mti_tile  28 of 30        19 of 20         3          *Tile mutants*
mti_top   29 of 30        17 of 20         4          *Top mutants*
========= =============== ================ ========== =================

The check does not prove any survivor unused within its limits, so each stays listed, and its
reason is given below and in its run record.

At the tile every line and branch is covered. Directed vectors were added for the leading one
of abs(det) from bit 24 to bit 30, for zero edge functions on horizontal edges and for
det = -1. The three survivors change no output.

======================================== ===================================================
survivor                                 why no output changes
======================================== ===================================================
``leading[32]`` of the det alignment     The corners are 16-bit signed, so abs(det) is at most
stuck at 0                               65,535^2, below 2^32, and the bit is always 0.
``leading[33]`` of the det alignment     The term reduces to bit 32 of V. For a micro-triangle
inverted                                 that passes the inside test abs(V) <= abs(det) < 2^32,
                                         and for one that fails, t, b1 and b2 are undefined.
``det_zero`` stuck at 0                  With det = 0 all three edge functions are zero, and all
                                         three edges cannot be owned, because their e.y must be 0
                                         and their e.x, which sum to zero, all negative. The
                                         inside test fails without the flag.
======================================== ===================================================

At the top, the first run left nine survivors. Four of them led to new checks in the bench: a
``rounding`` case in the ``tmax`` run that moves a vertex within 2^13 of a step of y, a drain
to idle and a TIMEOUT write after the fabric reset in ``fabric_reset``, and a core reset with
deep rays stalled in mid-traversal in ``core_reset``. A later run caught a fifth, a reset term
of ``pending_valid`` removed, once the first load after a core reset waited like a base change,
with a core reset while a base change waits for idle in ``core_reset``. The four survivors
change no port behaviour.

======================================== ===================================================
survivor                                 why no port behaviour changes
======================================== ===================================================
4, a det alignment term of tile 11       The term is gated by a leading one of abs(det) at bit
inverted                                 32, which never occurs (tile survivor ``leading[32]``
                                         above).
106 and 109, a constant bit of the       They change a stack entry at accept that a push
stack entry's path at accept inverted    writes before it is read. Entry 0 at accept belongs
                                         to the level -2 entry, whose path is ignored.
91, the write of entry 2 on a node step  At any node step the top entry is at level 1 or
that pops and pushes                     below, so the stack holds at most two entries.
======================================== ===================================================

The project's own checks cover what the sign-off does not measure (run record *Project checks
outside sign-off*). Each fails when it cannot run. The last column names the layout or bench that
gave each figure. Run G is the layout of both levels at commit ``b33f3f2`` (run record *Top closure
without tied-input gates*), which release 1.0 rebuilt. ``af95851`` is the clean run of that commit
(run record *Clean run of commit af95851*), which rebuilt the layout handed over, release 1.1's
(commit ``47753af``), file for file. Any other commit names the build of that commit.

==================== ======= ============== ====================================================
check                result  taken on       figures
==================== ======= ============== ====================================================
tile count           pass    ``af95851``    NUM_TILES 12 to 15 refused with the message and 16
                                            elaborated, in the simulator, synthesis and Verilator
floorplan            pass    run G, in CI   outline, pins and offsets, utilization, size, scan
                                            chains, no gate with one net on two inputs
reset X              pass    ``d446620``    no unknown sample of the six control outputs after
                                            each reset, on the RTL and on the synthesized top
scan shift           pass    ``d446620``    2 tile chains and 33 top chains (209 to 1,768
                                            flops), each at its traced length and parity
SLVT share           pass    run G          14.1% of the macro's cells (tile 12.8%, top 20.7%)
                                            against 35%
clock latency        fail    ``af95851``    with OCV, 529.2 ps insertion and 107.5 ps skew at
                                            SS, 372.4 ps and 92.5 ps at FF, against 595 ps and
                                            100 ps
flat timing          pass    run G          functional mode setup +3.6 ps at SS
                                            (``fetch_ret_data`` into the decoder), hold
                                            +24.8 ps at SS and +8.6 ps at FF (inside the
                                            tiles), shift mode met
throughput           pass    ``fc88085``    13,440 tile tests in 840 cycles, longest cached leaf
                                            29 cycles, LEAF_LAT_MAX agreed at 13 of 13 checks
model correlation    pass    ``4b3ac75``    the tile's Liberty views within 1.0 ps of the routed
                                            tile at SS, TT and FF, against 10 ps
pin offsets          pass    ``af95851``    the hand-off abstract's pins: west 227, east 131,
                                            north 564, south 92, 131 west and east pairs within
                                            0 nm, keep-out clear
release pins         pass    ``af95851``    both levels' outlines and pins equal release 1.0's:
                                            1,014 top and 794 tile signal pins
==================== ======= ============== ====================================================

The flat timing check reads the ``fetch_ret_data`` paths 17 to 19 ps worse than the sign-off does,
because the mean clock arrival from which it counts the port budgets includes the 44,784 tile
registers, which the sign-off's block view of the tile leaves out. The model correlation check
(``make check-models``) also times the macro's own views against the routed top (run record
*Hand-off views of the macro and their checks*).
