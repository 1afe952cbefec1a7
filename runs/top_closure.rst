Top closure without tied-input gates
====================================

The build cache was lost between sessions, so both levels were laid out again from synthesis,
first with the 18 tied-input gates barred and then with the reduced netlist (``synth_tied.rst``).
Every run used eight threads. Runs of one netlist and one setting repeat exactly: the tile laid out
again from its floorplan gave views byte for byte equal to the earlier ones (the top's stage hashes,
which include the views, did not change), and runs A and B, and F and G, agree stage for stage up
to the point where their settings part. Slack is at SS, hold at FF.

Runs
----

===  =======================  ==================================  ===============  ===============  =========
run  netlist                  change                              route            final            sign-off
===  =======================  ==================================  ===============  ===============  =========
A    gates barred             ECO margins 5 ps and 5 ps           -44.0 / +4.3     +4.9 / +8.6
B    gates barred             ECO margins 20 ps and 10 ps         -44.0 / +4.3     +10.7 / +12.5    +23.8 / +12.1
C    reduced (c80f30a)        as B                                -18.5 / +5.5     +3.6 / +12.3
D    reduced                  second setup pass after hold        -18.5 / +5.5     +4.8 / +12.3     +2.3 / +11.9
F    reduced                  port paths' hold in the ECO alone,  +22.0 / -25.6    +21.6 / +5.2
                              ECO hold margin 7 ps
G    reduced (b33f3f2)        as F, ECO hold margin 10 ps         +22.0 / -25.6    +20.5 / +10.6    +22.3 / +10.7
===  =======================  ==================================  ===============  ===============  =========

Route and final are the flow's figures (setup / hold, ps), sign-off those of ``signoff run --only
slack,electrical`` on the final layout. All runs routed with 0 router violations. Run E set a
temporary hold exception on all inputs and its removal also took the multicycle hold of
``scan_en`` and ``test_mode`` away (hold -8,908 ps at global route); it was stopped and is not
counted.

Cause
-----

Run D passed sign-off at +2.3 ps, but the flat timing check failed at -13.3 ps (total -472.3 ps),
all on ``fetch_ret_data`` inputs into the decoder's registers. Those paths carried up to six hold
buffers (about 200 ps at SS). At global route the estimate put the decoder's capture registers 35 to
42 ps behind hold at FF, counted from the reference register that the port budgets use, so the
global-route repair padded the paths::

  ff hold, global route:    u_ahb.u_core.event_q[0] (reference)  333.79 ps
                            u_decoder...held[2]/CLK               426.22 ps   slack -35.07 ps
  ff hold, final (run D):   reference 307.46 ps, u_decoder.key[11]/CLK 373.42 ps   slack +60.72 ps

On the extracted wires of the final layout the same paths had some 60 ps of hold to spare, so the
buffers only took setup slack.

Fix
---

The global-route repair now leaves hold on the core-clocked data inputs that have no exception of
their own (``port_hold_on_extraction`` in the top's backend settings) and the ECO stage repairs it
on the extracted wires, with an ECO setup margin of 20 ps, a hold margin of 10 ps and a second
setup pass after the hold buffers. Run G closes with:

==========================  ============  ============
figure                      run D         run G
==========================  ============  ============
flow setup, SS              +4.8 ps       +20.5 ps
flow hold, FF               +12.3 ps      +10.6 ps
sign-off setup, SS          +2.3 ps       +22.3 ps
sign-off hold, FF           +11.9 ps      +10.7 ps
flat timing, setup SS       -13.3 ps      +3.6 ps
flat timing, hold FF        +8.6 ps       +8.6 ps
cells                       95,710        94,870
==========================  ============  ============

The flat check still reads the ``fetch_ret_data`` paths 17 to 19 ps worse than sign-off, because
its mean clock arrival counts the 44,784 tile registers, which the sign-off's block view leaves out.

Other figures of run G: global route 79 tracks over the 10% reserve on edges that all have free
tracks (the gate allows 200), clock insertion 539.9 ps and skew 59.0 ps at SS, 380.2 ps and
69.0 ps at FF over 56,539 flops, SLVT 20.7% of the top's cells (macro 14.1%).

Not checked
-----------

Each setting was judged on one layout. The margins repeat across layouts of one netlist and
setting at eight threads, since the flow is deterministic there, but no run varied the placement
to see how far they move.
