Gates with one net on two inputs
================================

Synthesis left 4,341 gates in the tile and 10,686 in the top with one net on two or more inputs,
mostly ``AO32x1`` with A2 and A3 tied (2,464 in the tile, 5,850 in the top), ``OA332x1`` and
``AO332x1`` with A2 = A3 and B2 = B3, and gates whose shared net sits in two terms (``AO32x1``
with A1 = B1). The Liberty views time each input arc with the other inputs held, so the sign-off
timer reads a tied gate's early arrival alone. By the SPICE spot check in ``own_checks.rst`` a
tied ``AO332x1`` switches 7.5 ps faster than its one-input arc, and the path into
``leaf_disp[259]`` was read 13 ps short of its real hold at SS, more than the top's hold margin.

Cause
-----

The mapper ties inputs because the tied gate is the smaller cell. ``AO32x1`` has 0.117 um2 and
``AO22x1`` 0.131 um2, and the kit has no ``AO22`` below ``x1`` that the flow may use. The synthesis
tool has no setting that keeps it from tying inputs. The RTL has no part in it. The tied gates
come from the mapping of ordinary AND-OR logic in every unit.

First fix: the gates barred
---------------------------

Barring the 18 gates that synthesis tied (``AO32x1``, ``OA332x1`` and the rest, all drive
strengths) left no tied gate, but synthesis then built the same logic from more and smaller
gates:

=========  ================  ==================  ================
level      cells before      cells with the bar  area (um2)
=========  ================  ==================  ================
mti_tile   27,746            31,231              3,874.7 to 4,165.1
mti_top    48,882            51,944              13,959.2 to 14,300.5
=========  ================  ==================  ================

The top then missed the sign-off size limit (51,858 cells against 51,000, ``signoff --only size``),
and the tile would have started at 62.3% of its held outline. Effort ``max``, goal ``area``, fewer
rebuilt operators, a pin price and other settings moved the top by at most 324 cells. A pin price
of 1 cut the tile's tied gates to 606 only.

Second fix: the tied gates reduced
----------------------------------

``flow/reduce_tied_gates.py`` runs on the synthesized netlist as part of the synthesis step and
replaces each tied gate, in this order:

* by the smallest allowed gate of the same threshold voltage that computes the reduced function
  (``AO32x1`` with A2 = A3 becomes ``AO22x1``, ``OA332x1`` with A2 = A3 and B2 = B3 ``OA222x2``);
* by the same gate with each repeated input of a term held at the term's neutral value through a
  tie cell of its own (``OA332x1`` with A2 = A3);
* by the smallest pair of gates, one reading the other's output, where the shared net sits in two
  terms (``AO32x1`` with A1 = B1 becomes ``AND2`` of A1 and ``AO21`` of the rest).

Each replacement's function is compared with the old gate's truth table before it is written. A
Shannon split with an inverter remains as the last resort for inverting gates and was not needed
in the end.

=========  ========  ==========  ===========  ==========  ============
level      reduced   gates added tie cells    area (um2)  cells after
=========  ========  ==========  ===========  ==========  ============
mti_tile   4,341     511         323          +126.7      28,580
mti_top    10,686    1,767       221          +329.3      50,870
=========  ========  ==========  ===========  ==========  ============

The sign-off size check then passes at the top (50,841 cells against 51,000, ``signoff --only
size`` on the synthesis of commit ``c80f30a``). The tile starts at 60.0% of the 84.936 um outline,
which is held because 58% would need a tile of 86.2 um (7,435 um2) and the specification's
outline limit is 7,300 um2. The routed tile has no tied gate, 0 overflow, 0 router violations,
setup +30.2 ps and hold +8.1 ps (flow figures at SS and FF).

Checks seen to fail
-------------------

* The floorplan check's ``tied_inputs`` verdict failed on the tile's netlist before the fix:
  ``FAIL tied_inputs: 4341 gates with one net on two or more inputs``.
* The reduction's own truth-table comparison stopped the first version of the script on
  ``AOI221x1`` with A1 = B1, an inverting gate that the split had treated as non-inverting:
  ``the gates for _18023_ compute another function``.

Not checked
-----------

The SPICE spot check was not repeated on the reduced gates. The reduced netlist has no tied gate,
so the sign-off timer and the Liberty views read each gate the same way. The netlist step is
proved equal to the RTL by the sign-off equivalence and the CI equivalence job on the placed tile,
not by a proof of its own.
