Top mutants
===========

The sign-off mutant check on ``mti_top`` (``signoff run signoff/mti_top.toml --only
bench,mutants``) draws 30 mutants over all modules, tiles included, and 20 more in control logic,
and runs the eleven top bench runs on each. A run takes about 12 minutes with six jobs.

First run
---------

The first run on the reworked RTL (commit f013d04) passed both bars, the control bar exactly,
with nine survivors::

  survivor 4 (all): rtl/mti_tile_align.v:15: g_tile[11]...u_align_det.value[18] inverted ...
  survivor 11 (all): rtl/mti_tile.v:78: g_tile[10]...ky_const_held[13] stuck at 1
  survivor 18 (all): rtl/mti_sync.v:13: u_ahb.u_slave.u_cfg_valid_sync.stage[1] stuck at 0
  survivor 90 (control): rtl/mti_trav.v:655: bit 0 of a constant inverted ... u_trav.top_level
  survivor 91 (control): rtl/mti_trav.v:663: the value after 'if (node_pop && node_push)' stuck at 1
  survivor 96 (control): rtl/mti_ahb_core.v:122: u_cfg_req_sync.rst_n stuck at 1 in 'pending_valid <= 1'b0;'
  survivor 105 (control): rtl/mti_ahb_core.v:116: pending_commit stuck at 1 in 'pending_commit & (pending_base != cfg_base)'
  survivor 106 (control): rtl/mti_trav.v:655: bit 0 of a constant inverted ... u_trav.entry_path
  survivor 109 (control): rtl/mti_trav.v:655: bit 0 of a constant inverted ... u_trav.entry_path

Each was run on the check's own mutated netlist to find what it changes at the ports:

- 11 moves bit 13 of one tile's Ky, which shows only when a vertex lies within 2^13 of a step of
  y. The new case ``rounding`` (64 depth-0 hits, one per tile, axis and side, each checked with
  the model to change the record under such a move) runs inside the ``tmax`` run.
- 18 makes the fabric see the core unconfigured, so a fabric reset alone reloads the core with
  the reset values. ``fabric_reset`` now drains to idle after the fabric reset and shows that a
  withheld leaf still times out after the core's 1,000 cycles, not after 4,096.
- 105 makes a TIMEOUT-only load wait for idle and clear the cache. ``fabric_reset`` now writes
  TIMEOUT after the fabric reset and checks that a cached leaf still hits.
- 90 starts a ray from its slot's leftover stack level, which is nonzero only after a core reset
  cuts off a ray with a two-entry stack. ``core_reset`` now resets with deep rays stalled in
  mid-traversal and refills the slots after it.

Second run
----------

============================  ==========  ==========
Figure                        First run   Second run
============================  ==========  ==========
mutants caught, all           27 of 30    29 of 30
mutants caught, control       14 of 20    16 of 20
survivors                     9           5
============================  ==========  ==========

The five survivors change no port behaviour:

- 4: x and y are clamped to 16 bits, so ``|det|`` is at most 65,535^2 < 2^32, and the mutated
  term is gated by a leading one at bit 32, which never occurs.
- 106 and 109 overwrite a stack entry below the stack's size at accept. Such an entry is never
  read before a push writes it, and entry 0's path at accept belongs to the level -2 entry, whose
  path is ignored and which the root step replaces.
- 91 writes entry 2 during a node step that pops and pushes. At any node step the top entry is at
  level 1 or below, so the stack holds at most two entries and entry 2 is not valid.
- 96 removes one reset term of ``pending_valid``. A synchronized core reset lasts at least 20
  cycles, and the apply condition clears ``pending_valid`` at its second edge anyway.

The check does not record these as proved, because the design is too large for its own proof of
unused differences; they stay listed as survivors.
