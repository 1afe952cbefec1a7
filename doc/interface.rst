Sabarmati-MTI interface specification
=====================================

Sabarmati-MTI takes rays on its west edge and returns one hit record per ray on its east edge.
It fetches leaf blocks from the L1 over a request and a return port on its north edge, and a
32-bit AHB-Lite slave on its south edge holds the configuration and the event counters. The
ray, result and fetch ports run on ``core_clk`` (1.0 GHz). The AHB-Lite port runs on
``fabric_clk`` (400 MHz), which is asynchronous to ``core_clk``. The words on the ports, the
arithmetic and the internal pipeline are given in the design specification. This document
gives what can be observed at the ports and registers.

Ports
-----

Budgets are the external input and output delays of the functional mode, measured from the
mean clock arrival at the macro's registers, with a minimum of 0 on every port. Shift mode
keeps the same absolute budgets on the functional ports. The derivation of each budget is
given in the design specification.

======================== ===== ====== ============== ====== =========================================
port                     dir   width  clock          edge   budget and meaning
======================== ===== ====== ============== ====== =========================================
``core_clk``             in    1                     south  core clock, next to the keep-out
``core_rst_n``           in    1      asynchronous   south  core reset, active low
``fabric_clk``           in    1                     south  AHB-Lite clock
``fabric_rst_n``         in    1      fabric_clk     south  AHB-Lite reset (HRESETn), active low, 1.0 ns
``ray_valid``            in    1      core_clk       west   400 ps
``ray_ready``            out   1      core_clk       west   400 ps
``ray_data``             in    192    core_clk       west   ray word, 400 ps
``res_valid``            out   1      core_clk       east   450 ps
``res_ready``            in    1      core_clk       east   450 ps
``res_data``             out   96     core_clk       east   hit record, 450 ps
``fetch_req_valid``      out   1      core_clk       north  500 ps
``fetch_req_ready``      in    1      core_clk       north  550 ps
``fetch_req_addr``       out   48     core_clk       north  byte address of a leaf block, 500 ps
``fetch_ret_valid``      in    1      core_clk       north  550 ps
``fetch_ret_ready``      out   1      core_clk       north  500 ps
``fetch_ret_data``       in    512    core_clk       north  leaf block, 550 ps
``ahb_hsel``             in    1      fabric_clk     south  1.0 ns for every AHB-Lite port
``ahb_haddr``            in    12     fabric_clk     south
``ahb_htrans``           in    2      fabric_clk     south
``ahb_hwrite``           in    1      fabric_clk     south
``ahb_hsize``            in    3      fabric_clk     south
``ahb_hwdata``           in    32     fabric_clk     south
``ahb_hready``           in    1      fabric_clk     south
``ahb_hrdata``           out   32     fabric_clk     south
``ahb_hreadyout``        out   1      fabric_clk     south
``ahb_hresp``            out   1      fabric_clk     south
``scan_en``              in    1      core_clk       south  high in shift mode, low in functional
                                                            mode
``test_mode``            in    1      core_clk       south  high in shift mode, low in functional
                                                            mode
``scan_in``              in    33     both           west   chains 0 to 31 on core_clk, 32 on
                                                            fabric_clk, 40% of the period (4.0 ns
                                                            in shift mode)
``scan_out``             out   33     both           east   opposite ``scan_in``, 45% of the
                                                            period (4.5 ns in shift mode)
======================== ===== ====== ============== ====== =========================================

``res_data[n]``, ``res_valid`` and ``res_ready`` lie at the same offsets on the east edge as
``ray_data[n]``, ``ray_valid`` and ``ray_ready`` on the west edge, and ``scan_out[n]``
opposite ``scan_in[n]``.

Handshakes
----------

On the ray, result and fetch ports a transfer takes place at a rising edge of ``core_clk`` at
which valid and ready are both high. The sender keeps valid high and the data stable until the
transfer. The macro does the same on ``res_valid`` and ``fetch_req_valid``, except that a core
reset withdraws them (see Resets). The macro never waits for valid before raising ready, and
ready may fall without a transfer.

Data outputs have no reset. ``res_data`` and ``fetch_req_addr`` are defined only while
``res_valid`` and ``fetch_req_valid`` are high, and ``ahb_hrdata`` only in the last cycle of a
read's data phase.

Ray port
~~~~~~~~

``ray_ready`` is high when a ray slot is free, the core configuration has been loaded since
the last core reset, no base change or flush waits for the core to become idle, and the core
is out of reset. The ray word is sampled only at the transfer. Up to 32 rays can be in flight.

Result port
~~~~~~~~~~~

Every accepted ray returns exactly one hit record, unless a core reset drops it. Records leave
in the order in which their rays finish, which is not the order of acceptance, and the tag
identifies them. The macro does not check tags, so a sender that has two rays with one tag in
flight cannot tell their records apart. The result queue holds four records. While
``res_ready`` is low, finished rays wait in their slots, and ``ray_ready`` falls once all 32
slots are taken.

Fetch request port
~~~~~~~~~~~~~~~~~~

A request is issued only for a leaf that passed the footprint test, a depth-0 ray's base
triangle included, and that missed in the cache. ``fetch_req_addr`` is (base + 64 key) mod 2^48
for the leaf key of a miss, where base is the core's leaf table base. Requests are issued in
the order in which leaves become misses, at most one per cycle, and up to eight misses are held
at a time. Two misses of one key issue two requests for the same address. The macro counts the
requests that no return has answered yet, whether their misses are still outstanding or have
timed out, and it issues no further request while 255 are unanswered.

Fetch return port
~~~~~~~~~~~~~~~~~

The L1 returns one leaf block for each accepted request, in any order. The macro identifies a
block by its key field (``fetch_ret_data[25:0]``) alone and matches it in the cycle after the
transfer. ``fetch_ret_ready`` is high while the macro can take a block, and it falls after
every transfer.

==================================== =====================================================
returned block                       ``fetch_ret_ready`` low after the transfer
==================================== =====================================================
matches no outstanding miss          1 cycle, and the block is dropped and counted
matches a miss                       6 to 13 cycles, until cycle 1 of the block's broadcast
                                     window, which waits for at most one window in
                                     progress and one older cached leaf
==================================== =====================================================

The port therefore takes at most one matched block every 7 cycles. The time a block waits
on the port counts toward its miss's time-out (see Integration rules).

Registers
---------

The slave decodes a 12-bit address and takes 32-bit word accesses only. An access with
``ahb_hsize`` other than 2, an address that is not in the table (including any address with
``ahb_haddr[1:0]`` nonzero), or a write to a read-only register gets the two-cycle ERROR
response and changes nothing. A read of a write-only register returns zero with an OKAY
response. Bits that a register does not use read as zero and are ignored on writes.

======= ============ ====== =========== =====================================================
address name         access reset       contents
======= ============ ====== =========== =====================================================
0x000   ID           R      0x4D544931  identification
0x004   CTRL         W                  bit 0 FLUSH, a write of 1 sends a flush load, reads 0
0x008   BASE_LO      RW     0           leaf table base [31:0], staged
0x00C   BASE_HI      RW     0           leaf table base [47:32] in [15:0], a write commits
                                        {BASE_HI, BASE_LO} and sends a load
0x010   TIMEOUT      RW     4096        [15:0] miss time-out in core cycles, 0 disables it,
                                        a write sends a load
0x014   STATUS       R      0           [0] core in reset, [1] core idle (all 32 ray slots
                                        free, records in the result queue do not count),
                                        [2] a configuration load or the reload not yet
                                        taken by the core, [3] snapshot pending. While
                                        the core is in reset, [1] reads 1 and [2] and [3]
                                        read 0 from the cycle after [0] is set
0x018   SNAPSHOT     W                  any write captures every counter, reads 0
0x020   RAYS         R      0           rays accepted
0x024   RESULTS      R      0           hit records returned
0x028   LEAF_HITS    R      0           windows that broadcast a cached line
0x02C   LEAF_FILLS   R      0           windows that broadcast a fill
0x030   FETCHES      R      0           fetch requests accepted
0x034   DROPPED      R      0           returns that matched no outstanding miss
0x038   TIMEOUTS     R      0           misses that timed out
0x03C   CYCLES       R      0           core cycles since the core reset ended
0x040   LEAF_LAT_MAX R      0           the longest cached-leaf latency, in cycles
======= ============ ====== =========== =====================================================

The counters count in the core domain, are 32 bits wide, wrap, and clear on a core reset. An
event is counted one cycle after it occurs, except that RAYS counts an accept one cycle later
than the other counters count their events. CYCLES is zero in the first cycle after the core
reset ends. A counter register returns the value captured by the last snapshot, or zero
when no snapshot has been taken since the last reset of either domain. BASE_HI reads the
committed high word and BASE_LO the staged low word, so after a BASE_LO write that no BASE_HI
write has followed the two do not read back the base in use.

LEAF_LAT_MAX holds in bits [5:0] the longest latency of a cached leaf since the core reset, from
the cycle in which the leaf pops to the first cycle in which its ray's tmax register holds the
result. A snapshot captures it with the counters, and it should saturate at 63. The present RTL
takes the latency as the difference of two 6-bit cycle stamps, so a latency of 64 cycles or more
would read modulo 64. The pipeline bounds the latency at 29 cycles (design specification, Latency
of a cached leaf), so no reachable value differs.

Bus timing
~~~~~~~~~~

A transfer is taken at a ``fabric_clk`` edge with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY transfers get an OKAY response without a
wait state. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` come from flops.

================================================ ===========================================
transfer                                         wait states
================================================ ===========================================
read of any register                             1
read of a counter while a snapshot is pending    until the snapshot has been captured
write of BASE_LO                                 0
write of CTRL, BASE_HI or TIMEOUT                0, or until the previous load has been
                                                 acknowledged
write of SNAPSHOT                                0, or until the previous snapshot has been
                                                 captured
ERROR response                                   1, with ``ahb_hresp`` high in both cycles
================================================ ===========================================

A write takes ``ahb_hwdata`` in the last cycle of its data phase, and a read right after a
write to the same register returns the new value. A configuration write right behind another
one typically waits 4 cycles and at most 6 when no earlier load waits in the core, and a
counter read right behind a SNAPSHOT write waits 3 or 4 cycles and at most 5, depending on the
phase of the two clocks. A CTRL write waits for a pending load even when its bit 0 is clear,
because the wait is decided in the address phase.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write of BASE_HI, of TIMEOUT, or of CTRL with bit 0 set copies the committed base, the
TIMEOUT register, a flush flag and a base-commit flag into held registers and toggles a request
to the core. The held registers change only together with such a toggle. The write itself
completes without a wait state. The core takes the held registers when its synchronized request
differs from its acknowledge, and then makes the acknowledge equal. A further configuration
write while a load is pending (STATUS[2]) is held with ``ahb_hreadyout`` low until the core
has acknowledged, so the held registers do not change under a load, and every load is applied
in the order of its writes. A BASE_HI load carries the base-commit flag, a CTRL load the flush
flag, and all loads carry the TIMEOUT register. A load without the base-commit flag leaves the
core's base unchanged. A load that applies at once reaches the core about four core cycles
after the write completes.

In the core a load that commits a new base or carries the flush flag waits until no ray is in
flight and every fetch request that the macro has issued has been answered by a return, matched
or dropped. A block that comes back late therefore always reaches the macro before a new base
applies. The first load after a core reset waits in the same way, whatever its base.
``ray_ready`` is low from the cycle in which such a load is seen until it is applied, and every
cache line is invalidated in the cycle it is applied. Any other load is applied at once. The
core holds one load that waits for idle and acknowledges it when it takes it, but it takes no
later load until that one has been applied. The second configuration write after a base change
or a flush therefore stalls the bus until every ray in flight has finished and every request
has been answered, which depends on ``res_ready`` and on the L1. A ray can still be accepted in
the cycle in which a base change is taken, before ``ray_ready`` falls, and it finishes with the
old base.

Snapshot transfer
~~~~~~~~~~~~~~~~~

A SNAPSHOT write toggles a snapshot request and completes without a wait state. The core
captures every counter into the snapshot registers on its synchronized request and toggles
its acknowledge. A read of a counter register, or a further SNAPSHOT write, while a snapshot is
pending (STATUS[3]) is held with ``ahb_hreadyout`` low until the acknowledge returns, so a read
after a SNAPSHOT write always returns the new capture.

Requests that meet
------------------

The cases below are the ones in which two requests meet on one address or resource. Each
gives the outcome, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a fill and a cached job on one cache index
     - The broadcast slot serves the older job first, and a cached job goes before a fill
       that reaches the slot in the same cycle. The cached job compares its tag in its own
       window, so it hits when the line at that moment holds its key and misses otherwise.
       A miss fetches the block again. The hit record is the same either way, and only status
       bit 94 and the counters show the difference.
   * - two misses of one key
     - Two requests for the same address are issued and two returns are expected. The first
       return completes the older miss and the second the younger one. Each fill writes the
       same line and broadcasts it for its own ray.
   * - a return that matches two outstanding misses
     - The older miss takes it. The younger one waits for the next return of that key or
       times out.
   * - returns in any order
     - Each return completes the oldest outstanding miss of its key, whatever the order of the
       requests. A return whose key matches no outstanding miss is dropped and counted in
       DROPPED.
   * - a return after its miss timed out
     - It completes the oldest outstanding miss of the same key if there is one, or is
       dropped and counted otherwise. Such a miss was issued under the same base, because a
       base change waits for every return, so the block is the right one. The later miss
       then takes this block, and its own return may be dropped in turn.
   * - a return matched in the cycle in which its miss times out
     - The time-out is taken and the return does not match that miss. Several misses that
       reach their time-out together complete one per cycle, lowest entry first, and one that
       is still waiting for its turn takes a matching return and no longer times out.
   * - a base change or flush with rays in flight
     - Rays accepted before ``ray_ready`` falls finish with the old base and the old cache
       contents, with their fills written as usual. The new base and the invalidation apply
       together in one cycle with no ray in flight and no fetch request unanswered, so later
       rays fetch with the new base from an empty cache, and no block requested before the
       change can fill it.
   * - a TIMEOUT change with misses outstanding
     - The new value applies at once to all outstanding misses, and each times out as soon
       as its wait reaches the new value.
   * - counter reads during a core reset
     - The snapshot registers keep their contents through a core reset, but from the cycle in
       which the slave sees STATUS[0] every counter register reads zero until the first
       SNAPSHOT write after the reset. A SNAPSHOT write while STATUS[0] is set completes
       without a capture. A read that falls within a few cycles of the reset taking effect,
       before STATUS[0] is set, returns the last snapshot.
   * - transfers while the core is held in reset
     - No transfer waits for the core. A configuration write updates the fabric registers
       and the reload carries it, a SNAPSHOT write does nothing, and a counter read returns
       zero, each with the wait states of Bus timing. A counter read behind a SNAPSHOT write,
       or a configuration write behind another, that still waits for the acknowledge when the
       reset takes effect ends one cycle after the slave sees STATUS[0], at most seven
       ``fabric_clk`` cycles after ``core_rst_n`` falls.
   * - back-to-back configuration writes
     - The second write waits with ``ahb_hreadyout`` low until the core has acknowledged the
       first. Both loads are applied, in order, and none is merged or lost.
   * - a BASE_LO write without a following BASE_HI write
     - Nothing is sent. The staged low word waits for the next BASE_HI write.
   * - a configuration write that meets a core reset
     - The write completes and updates the fabric registers. A load sent before the fabric
       sees the reset is lost with the reset, a write while STATUS[0] is set or while the
       reload is due sends nothing, and the reload then carries the fabric registers. A write
       after the reload has been sent waits until the core has taken the reload, and its load
       is applied after the reload. In every case the core ends with the fabric registers
       loaded, and a flush absorbed in this way is not sent, since the reset has emptied the
       cache.
   * - a configuration write that meets a fabric reset
     - A write that completes two or more edges before the first ``fabric_clk`` edge at
       which ``fabric_rst_n`` is sampled low normally reaches the core, and one that
       completes at the edge just before it is lost. With a late synchronizer the first can
       go either way, but the core ends with either its old copy or the new value, never a
       mix, because the held registers keep their value through the fabric reset. A load that
       waits unacknowledged behind a load that waits for idle is lost, although its write has
       completed.
   * - a fabric reset while a base change or flush waits for idle
     - The core keeps the waiting load and applies it when no ray is in flight and every
       fetch request has been answered.
   * - a fabric reset while the core waits for its reload after a core reset
     - The slave arms the reload again when its reset ends, sees the core not loaded, and
       sends the reload with its reset values, so ``ray_ready`` rises without any write.
   * - a snapshot pending across a core reset
     - It completes as soon as the fabric sees STATUS[0], and all counter registers read
       zero until a SNAPSHOT write after the reset.

Resets
------

No port takes a transfer while the logic behind it is in reset. ``ray_ready``,
``res_valid``, ``fetch_req_valid`` and ``fetch_ret_ready`` are low while the core is in reset.
The AHB-Lite slave takes no transfer while ``fabric_rst_n`` is low and keeps
``ahb_hreadyout`` high with an OKAY response, as AHB-Lite requires.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` passes a two-flop synchronizer. The four handshake outputs fall at the second
rising edge of ``core_clk`` after the pin falls (the third when the first flop resolves late),
and the core registers reset at the next edge, so no handshake completes at the edge at which
the reset takes effect. The reset then

* drops every ray in flight and every queued hit record without returning them,
* withdraws ``res_valid`` and ``fetch_req_valid`` without a transfer,
* forgets every miss, but keeps the count of fetch requests that no return has answered,
* invalidates every cache line,
* clears every counter, while the snapshot registers keep their contents,
* returns the core configuration to base 0 and TIMEOUT 4096 and marks it not loaded.

The fabric domain keeps running. STATUS[0] is set two or three fabric cycles after the reset
takes effect, and while the fabric sees the core in reset it holds its configuration and
snapshot requests at zero, so both sides of each handshake restart equal, and every counter
register reads zero until the next SNAPSHOT write. After the reset the slave reloads the core
with its committed base and its TIMEOUT register, with the base-commit flag set and no flush.
The reload is applied like a base change, once every fetch request accepted before the reset
has been answered, so a return for such a request is always dropped and counted. ``ray_ready``
rises once the reload has been applied, about 13 to 17 core cycles after ``core_rst_n`` rises
when no request is unanswered, depending on the phase of the two clocks. A return that the L1
has lost keeps ``ray_ready`` low after a core reset until both resets are applied together.

Both resets together, as at power-up, end in the same reload. They also clear the count of
unanswered requests, which is cleared in no other way. The core is then loaded with the
fabric's reset values (base 0, TIMEOUT 4096) and ``ray_ready`` rises without any write, in
either order of release. Rays must therefore not be sent until the leaf table base has been
written, or they fetch from address 64 key.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``fabric_rst_n`` resets the slave and the fabric registers (BASE_LO, BASE_HI and TIMEOUT to
their reset values). The held registers that the core loads from are not reset, so a load that
the core has already begun to take never samples them while they change. A transfer in
progress is abandoned. The core keeps its configuration, its counters and all rays, misses
and fetches in flight, and the ports on ``core_clk`` are not affected. While the core sees the
fabric reset it ignores the configuration and snapshot requests, and when the fabric reset ends
it makes its acknowledges equal to the cleared requests without a load or a capture. The fabric
registers then no longer read back the configuration in use, and the counter registers read
zero until the next SNAPSHOT write. The next configuration load carries the fabric's TIMEOUT
register, which is 4096 unless it has been written since, so software writes every
configuration register again after a fabric reset. A fabric reset during the reload after a
core reset does not lose it, because the slave sends the reload again once its own reset ends.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The first cycle after a core reset is the first ``core_clk`` cycle in which the synchronized
reset is inactive. The first cycle after a fabric reset is the first ``fabric_clk`` cycle with
``fabric_rst_n`` high.

======================== ======================================== ======================================
port                     first cycle after a core reset           first cycle after a fabric reset
======================== ======================================== ======================================
``ray_ready``            low until the reload has been applied    unchanged
``res_valid``            low                                      unchanged
``fetch_req_valid``      low                                      unchanged
``fetch_ret_ready``      high, so a return offered in this cycle  unchanged
                         is taken, dropped and counted
``ahb_hreadyout``        not reset, see below                     high, and a transfer whose address
                                                                  phase falls in this cycle is taken
``ahb_hresp``            not reset                                OKAY
``ahb_hrdata``           not reset                                zero until the first read
======================== ======================================== ======================================

A transfer in the first fabric cycle after a fabric reset is served normally. A read returns
the reset value of its register, except that STATUS reads zero in that first read, because
its synchronizers start from zero, and is correct from the next transfer on. A configuration
write completes without a wait state and is sent to the core, a SNAPSHOT write is sent and
captured, and a counter read returns zero.

The slave still sees STATUS[0] for two or three fabric cycles after a core reset ends. A
configuration write in that time completes without a wait state and is carried by the
reload, a SNAPSHOT write has no effect, and a counter read returns zero after one wait state.

Integration rules
-----------------

* Every accepted fetch request must be answered by exactly one return, which carries the
  block of the requested address with its key in bits [25:0].
* When TIMEOUT is nonzero, a miss times out TIMEOUT + 1 cycles after its request is accepted
  unless its return has been matched by then. A return is matched in the cycle after its
  transfer, and it waits on the port while the block before it is still held (see Fetch
  return port), so up to 14 cycles pass from its first offer to its match. The L1's latency,
  from the edge at which a request is accepted to the first cycle in which its return is
  offered, must therefore be at most TIMEOUT - 14 cycles. A late return still carries the
  right block, because a base change waits for it, but it can complete a newer miss of the
  same key and make that miss's own return a dropped one.
* The L1 must never lose a request. A lost return keeps a base change, a flush and the reload
  after a core reset from being applied, so ``ray_ready`` stays low until both resets are
  applied together, and with TIMEOUT = 0 it also keeps its ray in flight.
* The leaf table base should be a multiple of 64, so that each block is one aligned L1 line.
  The macro does not check it.
* The receivers of ``res_valid`` and ``fetch_req_valid`` must accept that a core reset
  withdraws them without a transfer, and treat the record or request as not sent.
* Software polls STATUS[2] before a configuration write and STATUS[3] before a SNAPSHOT write
  to avoid stalling the bus. The second configuration write after a base change or flush waits
  until every ray in flight has finished and every fetch request has been answered.
* ``core_rst_n`` and ``fabric_rst_n`` pulses must last at least 8 cycles of the slower clock
  (20 ns), so that each domain sees the other's reset through its status synchronizer.
  At power-up the two must be asserted together for at least as long, with both clocks
  running, and the L1 must be reset with them or have answered every request by then, because
  only both resets together clear the count of unanswered requests.
  ``core_rst_n`` may change at any time. ``fabric_rst_n`` is released on a ``fabric_clk``
  edge, as AHB-Lite requires.
* ``test_mode`` and ``scan_en`` are low in functional mode. ``test_mode`` holds both resets
  inactive and every SRAM disabled.
