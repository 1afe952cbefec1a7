Top layout to GDS and sign-off
==============================

The top was taken from synthesis to GDS five times on the routed tile's views: on the RTL before
the review cases of the fetch and crossing logic, to reach a first sign-off run; once more to
check the ECO stage; on the frozen RTL (commit ``5946a37``) with the flow of commit ``d69c1a2``,
which had a whole sign-off run; with the decoder's clock gates opened while idle (commit
``69e1a03``); and with the denser M8 and M9 grid (commit ``d446620``), which had the second whole
sign-off run. Figures are in ps at SS with 5% OCV and uncertainty unless stated.

Global route
------------

The last global route before this work stopped at 319 tracks of overflow over cache SRAM 5
(*Top global route on the routed tile's views*). Every overflowing edge was one to three tracks
over the adjusted capacity and still had free tracks, on M4 and M6 across the band's strips and
over the cache SRAMs, and on M3 at the tiles' pin columns in the channels. The top's cells fill
6.6% of its core, so every layer now keeps a reserve of 0.10 instead of 0.20. More passes of the
router did not lower the rest, and a zero reserve over the macros raised it to 3,823 tracks.

========================  ==========  ==========  =====================================
reserve                   overflow    tightest    where
========================  ==========  ==========  =====================================
0.20 on M2 to M7          87          119%        channel between tiles 6 and 7, SRAM 1
0.10 on M4 to M7          46          122%        the same
0.10 on M2 to M7          29          121%        the same, one track on each edge
========================  ==========  ==========  =====================================

The stage now fails on any edge short of tracks, and on more than ``route_overflow_reserve``
tracks over the reserve (200 at the top, 0 in the tile). The runs below ended at 25, 66 and 57
such tracks, and detailed routing closed each without a violation in under two minutes.

``scan_en`` had been timed in the flow at 1 ns to the far tiles (-63.1 ps). It changes only in
test, at the shift period, so the flow's constraints give it ten core periods.

First sign-off run
------------------

The first routed top (WNS -9.4 ps, hold +8.0 ps at FF, 0 router violations) went through
``signoff run`` without ``drc`` and ``mutants``. It failed in nine checks, each of which led to a
change:

==============  ===============================================  ==========================================
check           failure                                          change
==============  ===============================================  ==========================================
structure       25 unread inputs                                 ``fetch_ret_data[511:488]`` (spare) and
                                                                 ``ahb_htrans[0]`` listed with reasons
equiv, rtl      32 tile ``scan_in`` pins differ from synthesis   the top's flops follow each tile chain
electrical      ``test_mode`` tree 588 ps against 320 ps;        the flow times ``test_mode`` (multicycle
                ``ahb_hready`` without a port buffer             of ten periods); ECO stage buffers ports
slack           -14.1 ps, ``fetch_ret_data`` into the decoder    ECO stage repairs setup on extracted wires
ir              4.9% at the record files against 2.5%            record files get M5 straps of their own
clocks          40 clock pins over 60 ps of slew at TT           leaf clock buffers start at BUFx8
gatesim         every run, "record for a ray not in flight" at   the bench judges transfers once the
                2 ns from an all-ones start                      first reset has acted
exceptions      two ``set_max_delay`` without a reason           none: the constraints changed under the
                                                                 running check, and an early run passes
==============  ===============================================  ==========================================

The drop at the record files came from how the analysis feeds each one: through a single via and
1.8 um of its 0.096 um M4 pin stripe, because only one strap of each net crossed a 6 um wide
record file. Cells in the channel between them read 16 mV of drop and the files 34.5 mV, while the
rest of the band, the SRAMs and the tiles stayed within 8 mV.

ECO stage
---------

``flow/eco.tcl`` (stage ``8_eco``) opens the routed top with its extracted parasitics, removes
the fill, gives every input port that meets logic a buffer, repairs the nets that break a slew or
capacitance limit, then setup and hold, legalizes, reroutes the changed nets and fills the rows
again. A first version ran the full design repair and buffered 5,748 nets, which took the top
from -9.4 to -76.3 ps, so it repairs only the violating nets, as the global route does. On the
RTL of the first run it reached +6.3 ps and hold +8.9 ps at FF with 0 router violations.

Frozen RTL
----------

The frozen RTL adds the count of unanswered fetch requests and the reset changes of the crossing
words. Synthesis gave 48,658 cells (48,267 before).

==============  ========  ==========  ==========  ===========  ========  ===========
stage           WNS       TNS         hold (FF)   overflow     router    cells
==============  ========  ==========  ==========  ===========  ========  ===========
placement       -38.4     -57.7       +4.8                               86,205
clock tree      -66.2     -515.6      +9.7                               83,954
global route    -41.8     -830.3      +0.9        57                     89,240
detailed route  -20.7     -281.3      +6.3                     0         89,240
ECO             -19.3     -168.0      +10.4                    0         89,561
==============  ========  ==========  ==========  ===========  ========  ===========

Hold is reported at the fast corner in the last three rows and at the slow one before. The worst
path is ``fetch_ret_valid`` into the enable of ``u_decoder.u_level3_gate``, whose clock gate is
clocked 117 ps ahead of the registers' mean arrival, against which the port's 550 ps budget
counts (review row DR-28)::

  fetch_ret_valid (in)                        1031.08
  u_decoder.u_level3_gate.u_icg_column_2/ENA  1283.02   required 1263.75   slack -19.27

The next are ``fetch_ret_data`` into the decoder's held registers (-9.1 ps) and the traversal's
stage 4 sums (-8.9 ps). The fix of the first is in the RTL: the gate enables must come straight
from registers. It was not made in this pass.

Insertion delay at ``9_final`` from ``clock_report.tcl``, with the derates: top registers 398.4
to 517.4 ps at SS and 270.5 to 362.6 ps at FF, tile registers 410.8 to 500.9 ps and 288.1 to
344.1 ps. The project's own clock check, without derates, measures 492.8 ps of insertion and
55.7 ps of skew over 56,539 flops at SS, 345.3 ps and 54.2 ps at FF.

Project checks on the routed levels
-----------------------------------

``make -k checks`` on the routed tile and top:

==================  ======  ===========================================================
check               result  figure
==================  ======  ===========================================================
reset_x             PASS    0 unknown of 8,082 samples after 3 resets, RTL and netlist
scan_shift          PASS    tile 2 chains, top 33 chains (209 to 1,767 flops) at 100 MHz
slvt_share          PASS    tile 14.6%, top 20.4%, macro 15.5% (at most 35%)
clock_latency       PASS    492.8 ps insertion, 55.7 ps skew at SS; 345.3 ps, 54.2 ps at FF
flat_timing         FAIL    func SS setup -42.4 ps (TNS -1,490.2 ps); hold +23.8 ps at SS,
                            +9.9 ps at FF; shift met
model_correlation   PASS    worst -1.0 ps at SS, TT and FF
==================  ======  ===========================================================

Flat timing first read -403.6 ps, because it read the constraints before the parasitics and
without the tree marked as built, so the port budgets counted from the ideal clock edge. It now
reads them as the flow does. Flat timing reads 23 ps more on the ``fetch_ret`` ports than the
top's timing on the tile views, because the mean clock arrival that the port budgets count from
takes in the tiles' registers there, which are later than the top's own.

Decoder clock gates and the M8 and M9 grid
------------------------------------------

The whole sign-off of the frozen RTL's layout failed in ``slack`` (-28.6 ps on
``fetch_ret_valid`` into ``u_decoder.u_level3_gate``, 41 endpoints, -0.34 ns in all), in ``ir``
(2.56% on VDD and 2.93% on VSS at record file 2) and in ``crossings`` (the tile scan inputs, then
listed). It was stopped in its DRC step, with memory short, once the layouts below had been
made. Every other check that had run passed, ``gatesim`` included.

The decoder's load and level gates now open while the decoder is idle, so their enables come
from registers (commit ``69e1a03``, review row DR-28). The bench passed unchanged and the top's
mutants stayed at 29 of 30 and 17 of 20. The drop was local: 18.7 to 20.5 mV in a 30 um area
around the record files at the band's west end, where 6 mA ran along one M8 strap between two
M9 straps, and at most 7.2 mV elsewhere in the band. M8 and M9 carry no signals, so both are
strapped every 10.8 um instead of 21.6 um (commit ``d446620``, review row DR-39).

==============  ==============  ==============  ==============
figure          frozen RTL      gates opened    M8 and M9 grid
==============  ==============  ==============  ==============
synthesis       48,658 cells    48,882 cells    48,882 cells
global route    -41.8, 57       -2.5, 22        -14.8, 18
overflow
detailed route  -20.7           -4.7            +11.4
after ECO       -19.3           +4.7            +11.0
hold at FF      +10.4           +10.1           +9.6
router          0               0               0
violations
==============  ==============  ==============  ==============

The global route rows give WNS and the tracks over the routing reserve. The project's checks on
the last layout:

==================  ======  ===========================================================
check               result  figure
==================  ======  ===========================================================
reset_x             PASS    0 unknown of 8,082 samples after 3 resets, RTL and netlist
scan_shift          PASS    tile 2 chains, top 33 chains (209 to 1,768 flops) at 100 MHz
slvt_share          PASS    tile 14.6%, top 26.2%, macro 16.3% (at most 35%)
clock_latency       PASS    489.1 ps insertion, 42.6 ps skew at SS; 351.4 ps, 55.4 ps at FF
flat_timing         PASS    func setup +4.4 ps at SS, hold +25.1 ps at SS and +9.6 ps at FF;
                            shift met
model_correlation   PASS    worst -1.0 ps at SS, TT and FF
==================  ======  ===========================================================

Second whole sign-off run
-------------------------

``signoff run signoff/mti_top.toml -j 5 --record`` on the layout of commit ``d446620``, with the
tile's PASS run beside it, took 146 minutes, 87 of them in the DRC step, and gave SIGNOFF PASS::

  PASS  slack        36 of 36 items passed, 1605 s
  PASS  ir           2 of 2 items passed, 3000 s
          note: static, with ideal supplies: VDD over its 51 pin shapes on M9; VSS over its 51 pin shapes on M9
  PASS  clocks       16 of 16 items passed, 4521 s
  PASS  mutants      2 of 2 items passed, 5564 s
  PASS  drc          3 of 3 items passed, 8732 s
          note: the deck ran on 411 of the die's 2052 windows; --seed draws others
          note: 327569 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mti_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==================
figure                 value
=====================  ==================
setup slack            +21.3 ps
hold slack             +9.2 ps
power                  340.0 mW
synthesized cells      48,853
cell area              12,806.1 um2
wire length            2.09 m
=====================  ==================

The drop analysis reads 1.85% on VDD and 1.97% on VSS (limit 2.5%), and its power report counts
each tile with the 13.83 mW of its own run. The figures are in ``runs/signoff.csv``. The DRC
ran on a fifth of the top's windows, drawn by the command, and a run with another ``--seed``
would check others. The first whole run, on the frozen RTL's layout, was stopped in its DRC
step, so the top's DRC has been judged on one draw only.
