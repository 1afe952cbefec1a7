Tile mutants
============

The sign-off mutant check on ``mti_tile`` (``signoff run signoff/mti_tile.toml --only
mutants,coverage``) draws 30 mutants over all modules and 20 more in control logic, and runs the
tile bench on each.

First run
---------

On the tile bench with the model's first 2,300 vectors the check passed its bars with eight
survivors, 26 of 30 and 16 of 20 caught::

  survivor 7 (all): rtl/mti_tile_edge.v:89: bit 0 of a constant inverted in '(det_sum ^ det_carry) == ...'
  survivor 19 (all): rtl/mti_tile_align.v:15: u_norm.u_align_det.leading[33] inverted ...
  survivor 20 (all): rtl/mti_tile_align.v:15: u_norm.u_align_u.result_bit[7].terms[25] stuck at 0
  survivor 23 (all): rtl/mti_tile_align.v:15: u_norm.u_align_det.leading[32] stuck at 0 ...
  survivor 91 (control): rtl/mti_tile_edge.v:41: 'a_y == c_y' stuck at 0, in the logic of u_edge.owner_v
  survivor 95 (control): rtl/mti_tile_edge.v:40: 'c_y == b_y' stuck at 0, in the logic of u_edge.owner_u
  survivor 96 (control): rtl/mti_tile_edge.v:41: 'a_x < c_x' stuck at 0, in the logic of u_edge.owner_v
  survivor 104 (control): rtl/mti_tile_edge.v:89: u_edge.det_zero stuck at 0

Five of them showed gaps in the vectors: no hit had a leading one of ``|det|`` at bit 25, no hit
lay on a horizontal edge (``e.y = 0``) with a zero edge function, and no hit had ``det = -1``.
Directed vectors for each were added to the generator (``model/gen_cases.py``, tile section):
28 hits with the leading bit of ``|det|`` from 24 to 30, 18 vectors with U, V or W zero on a
horizontal edge for each sign of ``e.x``, and 4 hits with ``det = -1`` at an owned vertex.

Second run
----------

============================  ==========  ==========
Figure                        First run   Second run
============================  ==========  ==========
mutants caught, all           26 of 30    28 of 30
mutants caught, control       16 of 20    19 of 20
lines and branches covered    100%        100%
survivors                     8           3
============================  ==========  ==========

The three survivors change no output of the tile:

- Survivor 23 (``leading[32]`` stuck at 0). The edge stage takes 16-bit signed corners. A triangle
  inside a 65,535 by 65,535 square has at most half its area, so ``|det|`` is at most
  65,535^2 < 2^32, and ``leading[32]`` and ``leading[33]`` are always 0.
- Survivor 19 (``leading[33]`` inverted). The mutated term reduces to ``edge_v[32]``. With the
  triangle test passed, V has the sign of det and ``|V|`` is at most ``|det|`` < 2^32, so that bit
  is 0 as before. With the test failed, ``hit`` is 0, and ``hit_t``, ``hit_b1`` and ``hit_b2`` are
  undefined by the specification (Micro-triangle test) and read by nobody.
- Survivor 104 (``det_zero`` stuck at 0). With det = 0 every edge function must lie on the
  zero side or be zero, and the three sum to det, so all are zero. Each then needs its edge to be
  owned, which needs ``e.y >= 0``. The three edge vectors sum to zero, so all ``e.y`` are 0 and
  every ``e.x`` must be negative, which contradicts their zero sum. The inside test therefore
  already fails whenever det = 0.

These three stay listed as survivors by the check, which did not prove them within its time
limit.
