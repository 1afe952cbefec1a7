Traversal stage 4 sums, a restructuring not taken
==================================================

Before the top's routing reserve was lowered, the global route of the top missed setup by 40.1 ps
on the traversal's stage 4 (``u_trav.s3_prod_y[1][1]`` to ``u_trav.s4_y_hi[33]``). Stage 4 adds
four shifted 27-bit partial products of S o[kz], the ray offset, the span term and a constant into
each of the six 48-bit bound constants, and each bound waited for the finished Kx before a second
carry-propagate add.

A restructured ``mti_trav`` was tried that keeps every cycle count and register boundary. It
registers S o[kz] as two products per axis (o[kz] bits 11 to 0 unsigned and 23 to 12 signed)
instead of four, and sums each bound directly from the two products, the offset, the span and its
constant. Three other structures were tried beside it.

=========================================  =======  ====================  ====================
variant                                    cells    bounds slack at GR    worst traversal at GR
=========================================  =======  ====================  ====================
present RTL                                48,267   +6.8                  +6.8
two products, bounds summed directly       47,300   +38.0                 +26.5
shared carry-save rows, one add per bound  48,650   -15.5                 -15.5
pair sums only, Kx chain kept              47,156   +11.9                 +11.9
carry-save into the stage 4 register       49,753   +116.6                -25.5 (stage 5)
=========================================  =======  ====================  ====================

Slacks are in ps at SS on global routes, each from one layout run of the flow at commit
``3eacf7e``. With that flow the present RTL already meets the stage 4 paths (+6.8 ps), and the
worst path of the top is the ``fetch_ret_data`` input into the decoder. Two layout runs of the same
logic differed by up to about 100 ps on unchanged paths, so each column is one sample.

The restructuring was not taken. Its gain is within the scatter of the layout, and the
equivalence checker did not converge on it (every mode ended without an answer, because the pair
registers have no partner among the four product registers). Simulation alone compared it with
the present traversal: all 23 outputs and the six bounds matched in every cycle over the eleven
top bench runs (53,519 cycles) and over 9,000,000 random cycles with reset pulses. That
comparison was seen to fail on a bound constant off by one.

The same probe found a weakness of the top bench: a stage 4 bound off by one least significant
bit passes all eleven runs, because the footprint test is conservative and the cases do not
place a sub-triangle's box that close to the ray. It stands in the README's list of weaknesses.
