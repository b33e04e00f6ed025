Ooty-FSR interface
==================

Ooty-FSR (top module ``fsr``) takes fine-grain service units from the
demapper on ``in_*``, buffers each flow, and answers every calendar position
that the FlexE shim asks for on ``eg_*`` with a burst of four 66b blocks,
either a row of the flow that owns the position or idles. Software sets up the
calendar and the rate of each flow over AHB-Lite. All ports are sampled and
launched on rising clock edges. A cycle is a clk_core cycle unless an hclk
cycle is named. The block is built with ``NUM_FLOWS`` = 64, so flows 0 to 63
exist and every value of a 6-bit flow field names a flow.

Ports
-----

Budgets are external delays, minimum and maximum, counted from the mean clock
arrival at the port registers. They assume a BUFx4_ASAP7_75t_R driving each
input and a 10 fF load on each output.

==================== ==== ===== ============ =================================
port                 dir  width clock        budget (min / max)
==================== ==== ===== ============ =================================
``clk_core``         in   1                  1.0 GHz, 10 ns in shift
``rst_core_n``       in   1     clk_core     asynchronous, low for at least
                                             3 clk_core edges
``in_valid``         in   1     clk_core     0 / 650 ps
``in_start``         in   1     clk_core     0 / 650 ps
``in_data``          in   128   clk_core     0 / 650 ps
``in_parity``        in   8     clk_core     0 / 650 ps
``in_ready``         out  1     clk_core     0 / 650 ps
``eg_req_valid``     in   1     clk_core     0 / 350 ps
``eg_req_pos``       in   8     clk_core     0 / 350 ps
``eg_valid``         out  1     clk_core     0 / 350 ps
``eg_first``         out  1     clk_core     0 / 350 ps
``eg_data``          out  132   clk_core     0 / 350 ps
``hclk``             in   1                  200 MHz, 10 ns in shift,
                                             asynchronous to clk_core
``hresetn``          in   1     hclk         asynchronous, low for at least
                                             3 hclk edges
``ahb_hsel``         in   1     hclk         0 / 2.25 ns
``ahb_haddr``        in   12    hclk         0 / 2.25 ns
``ahb_htrans``       in   2     hclk         0 / 2.25 ns
``ahb_hwrite``       in   1     hclk         0 / 2.25 ns
``ahb_hsize``        in   3     hclk         0 / 2.25 ns
``ahb_hburst``       in   3     hclk         0 / 2.25 ns, ignored
``ahb_hprot``        in   4     hclk         0 / 2.25 ns, ignored
``ahb_hwdata``       in   32    hclk         0 / 2.25 ns
``ahb_hready``       in   1     hclk         0 / 2.25 ns
``ahb_hreadyout``    out  1     hclk         0 / 2.25 ns
``ahb_hrdata``       out  32    hclk         0 / 2.25 ns
``ahb_hresp``        out  1     hclk         0 / 2.25 ns
``irq``              out  1     hclk         0 / 2.25 ns
``scan_en``          in   1                  static in each mode
``test_mode``        in   1                  static in each mode
``scan_in``          in   8     see note     30% of the period
``scan_out``         out  8     see note     30% of the period
==================== ==== ===== ============ =================================

Scan chains 0 to 6 shift on clk_core and chain 7 on hclk, so the scan budget
is 3.0 ns in shift mode and 300 ps (chains 0 to 6) or 1.5 ns (chain 7) in func
mode. In func mode ``scan_en`` and ``test_mode`` are 0, in shift mode both
are 1.

Ingress
-------

A word is taken at a clk_core edge at which ``in_valid`` and ``in_ready`` are
both high. Nothing is taken at other edges, and the source may hold or change
its word while ``in_ready`` is low.

A unit is one header word (``in_start`` high) followed by N/2 data words
(``in_start`` low). Each data word carries two blocks of the unit, the earlier
one in ``in_data[63:0]``.

================ ===========================================================
header bits      contents
================ ===========================================================
[5:0]            flow number f
[10:6]           block count N, legal values 8, 12 and 16
[127:96]         sync headers, block k at [97+2k:96+2k]
other bits       ignored (sent as zero)
================ ===========================================================

``in_parity[i]`` is the even parity of ``in_data[16i+15:16i]``, that is the
XOR of those 16 bits, on every word including the header. Block k of the unit
is delivered as {sync header k, payload k}.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - case
     - outcome
     - counted
   * - header with N not 8, 12 or 16, f at or above ``NUM_FLOWS``, or a parity error in the header
     - unit ignored, words up to the next ``in_start`` discarded
     - ``CNT_HDR``, ``HDR``
   * - good header, unit not admitted
     - unit consumed and discarded
     - ``CNT_DROP``, ``DROP``
   * - unit with a good header and a parity error in any data word
     - unit discarded at its last word
     - ``CNT_PAR``, ``PAR``
   * - good header, next ``in_start`` before N/2 data words
     - open unit discarded, the new header is processed normally
     - ``CNT_CUT``, ``CUT``
   * - data word outside an open unit (no header, after a header error, or after the unit's last word)
     - discarded
     - not counted

A unit is delivered whole or not at all. A unit that is not admitted counts
in ``CNT_DROP`` at its header. Parity is checked on every unit with a good
header, admitted or not, because a parity error is a fault of the ingress link
and not of the queue. A unit that is cut short counts in ``CNT_CUT`` (even with
a parity error), and a unit that reaches its last word with a parity error
counts in ``CNT_PAR``, so a dropped unit can count in ``CNT_DROP`` and in one
of the other two.

A unit with a good header is admitted when its flow is enabled, the flow's
committed and reserved rows plus N/4 stay within 8 rows (32 blocks), and each
bank alone has room for N/4 rows beyond the rows already reserved and not yet
written. The decision uses the counts before the header's edge.

At 64 flows the flows together can ask for every row of both banks. Because
each bank must hold the new rows on its own, a unit can be refused while
rows are still free in the other bank, and a full buffer holds at most 508 to
510 of its 512 rows. The two banks' free counts can drift apart by up to a
whole bank, so a unit within its flow's 8 rows is sure to be admitted while
at least 256 + u + N/4 rows are free, where u counts the rows reserved and
not yet written. Such a unit is dropped and counted like
any other refusal. The ingress is never stalled by a full buffer, and a unit
once admitted is always delivered.

A header whose flow number is at or above ``NUM_FLOWS`` can no longer occur,
since every 6-bit value names a flow. The check is kept for other flow counts,
and ``CNT_HDR`` and ``EVENTS.HDR`` still count the other header errors.

``in_ready`` is registered. It is low while the core domain is in reset, and
it is high in a cycle only if the write queue holds at most one entry after
the edge that starts the cycle (three of the four entries free). In error-free
traffic with no disabled flow being freed it stays high, so the demapper can
send a word every cycle. It falls
while the rows of a failed or cut-short unit are released or the rows of a
disabled flow are freed, for at most 63 cycles in a row, or 32 in error-free
traffic.

Egress
------

The shim asks for calendar position p by holding ``eg_req_valid`` high with
``eg_req_pos[7:0] = p`` before a clk_core edge t0. A request is taken at t0 if
the core domain is running and no request was taken at t0-1. A request one
cycle after a taken request is ignored and sets ``EVENTS.OVERRUN``. Requests
may come every second cycle or slower, at either phase.

Every taken request is answered by one burst of two cycles, launched at edges
t0+11 and t0+12:

======== ============ ============ ===================================
edge     ``eg_valid`` ``eg_first`` ``eg_data[131:0]``
======== ============ ============ ===================================
t0+11    1            1            {block 1, block 0}
t0+12    1            0            {block 3, block 2}
======== ============ ============ ===================================

Block k is 66 bits, {sync[1:0], payload[63:0]}, so block 0 is
``eg_data[65:0]`` with its sync header in ``eg_data[65:64]``. Outside bursts
``eg_valid``, ``eg_first`` and ``eg_data`` are 0, and bursts of requests two
cycles apart follow each other with no gap. The latency is 11 cycles, counted
from the edge that samples the request to the edge that launches the first
cycle of its burst. A monitor that samples both ports at rising edges sees the
request at edge k and ``eg_first`` high at edge k+12.

The idle block is {2'b10, 64'h0000_0000_0000_001E}.

A burst carries a row of flow f only if all of the following hold. Otherwise
all four blocks are idle.

- The core domain has an active page and p is below 160.
- Entry p of the active calendar is valid and names a flow below
  ``NUM_FLOWS`` that is enabled on the active page.
- Adding the flow's increment to its accumulator carries out of 16 bits.
- The flow has at least one committed row.
- The row read back carries flow number f and its 16 stored parity bits match
  the payload. A mismatch turns the whole burst into idles, sets
  ``EVENTS.RDERR`` and counts in ``CNT_RDERR``. The row is consumed.

A position at or above 160 is answered with idles and counts in ``CNT_POS``.
In a row, a lane whose valid bit is 0 is sent as an idle block. Rows of a flow
leave in the order their units arrived, and the blocks of a row in lane order.

For every valid entry of an enabled flow, the accumulator advances whether or
not a row is sent:

::

   {carry, acc'} = acc[f] + inc[f]        (17-bit sum)
   acc[f]        = acc'

Invalid entries, entries naming a flow at or above ``NUM_FLOWS``, disabled
flows and positions at or above 160 leave the accumulators unchanged. A carry while the flow is empty is not kept.

Once per pass over the flows (4 x ``NUM_FLOWS`` cycles, 256 at 64 flows), the
increment of each active or incoming page is recomputed from that page's rate
word and the flow's committed rows at the visit:

::

   d      = fill - target                                 (signed)
   inc[f] = clamp(base + d * 2^(gain + 4), 0, 65535)

``fill`` is 0 to 8 rows and ``target`` 0 to 15, so d lies between -15 and 8.
After a core reset every increment is 0 and every accumulator 0.

Pages
-----

The calendar and the rate words are held in two pages, A and B. At most one
page is active. Software writes the inactive page and asks for a switch. The
switch takes effect at the first request for position 0 after the scheduler
has completed a full pass over the incoming page, and that request already
reads the new page. Calendar and rate words switch together, so a round never
mixes pages.

================ ===========================================================
calendar word w  contents (positions 4w to 4w+3)
================ ===========================================================
[6:0]            entry for position 4w, [6] valid, [5:0] flow
[13:7]           position 4w+1, same format
[20:14]          position 4w+2
[27:21]          position 4w+3
================ ===========================================================

================ ===========================================================
rate word f      contents
================ ===========================================================
[15:0]           base increment
[19:16]          target fill, in rows
[22:20]          gain
[23]             enable
[27:24]          reserved, stored and read back, no effect
================ ===========================================================

Flow enable
~~~~~~~~~~~

A flow is enabled when bit 23 of its rate word on the active page is set. The
bit takes effect at the scheduler's visit to the flow, and every flow of an
incoming page has been visited before the page becomes active. With no page
active, units of flows enabled on the incoming page are admitted, so the
FIFOs can fill before the first switch. With no page active and no switch
pending, every unit is dropped.

A disabled flow admits no units (each counts in ``CNT_DROP``), its positions
carry idles and leave its accumulator unchanged, and its committed rows are
freed at the first later visit at which the release walker is idle. The
walker frees one flow or failed unit at a time, so flows disabled together
are freed over several passes. Units admitted before the flow was disabled
complete and are freed at a later visit. ``FLOW[f]`` shows the state.

Reassigning a flow
~~~~~~~~~~~~~~~~~~

A flow number can be given to a new client only once its FIFO is empty, or
the new client's first positions would carry the old client's rows.

1. Stop sending units of the old client.
2. On the inactive page, write the configuration without the old client, with
   the enable bit of flow f cleared. Entries of f may stay in the calendar, and
   they carry idles.
3. Request a switch to that page and wait until ``STATUS.pending`` reads 0.
4. Wait at least two scheduler passes (8 x ``NUM_FLOWS`` cycles, 512 at 64
   flows), then read ``FLOW[f]`` until ``ccnt`` and ``rcnt`` are both 0.
5. On the page that is now inactive, write the new client's rate word with the
   enable bit set and its calendar entries, and request a switch to it.
6. Start sending the new client's units once ``STATUS.pending`` reads 0. Units
   that arrive earlier are dropped.

AHB-Lite
--------

The slave follows AHB-Lite. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high at an hclk edge. SEQ is treated
like NONSEQ, and ``ahb_hburst`` and ``ahb_hprot`` are ignored. Only 32-bit
aligned transfers (``ahb_hsize = 2``, ``ahb_haddr[1:0] = 0``) are served.

Registers marked hclk answer with no wait state. Registers marked core go
through a handshake to the config agent in clk_core, and ``ahb_hreadyout`` is
low until the agent answers. A core access takes 4 or 5 wait states,
depending on the phase of hclk to clk_core, and one more when it ends in
ERROR. Rate words also wait for clk_div4 edges, one or two more, and up to
one more when refused. An access whose address phase is taken in the last
data cycle of another core access waits up to one more hclk cycle for the
previous handshake to close. No access
outside the reset cases takes more than 16. An ERROR decided in hclk (format
or core reset) is the usual two-cycle response with one wait state. An
address outside the map is answered ERROR by the config agent, with the wait
states of a core access. ``ahb_hrdata`` is 0 except in
the last cycle of a read data phase.

====================== ============ ===== ================ ====== =================================================
address                name         side  access           reset  contents
====================== ============ ===== ================ ====== =================================================
0x000                  ID           hclk  RO               fixed  0x4653_5201
0x004                  CTRL         core  RW               0      switch request, see below
0x008                  STATUS       core  RO               0      page state, see below
0x00C                  EVENTS       core  W1C              0      sticky events, see below
0x010                  IRQ_ENABLE   hclk  RW               0      [7:0] one enable per ``EVENTS`` bit
0x014                  IRQ_STATUS   hclk  RO               0      [7:0] ``EVENTS`` synchronized into hclk
0x020                  CNT_DROP     core  RO, write clears 0      [15:0] units not admitted
0x024                  CNT_HDR      core  RO, write clears 0      [15:0] header errors
0x028                  CNT_PAR      core  RO, write clears 0      [15:0] units with a data parity error
0x02C                  CNT_CUT      core  RO, write clears 0      [15:0] units cut short
0x030                  CNT_RDERR    core  RO, write clears 0      [15:0] rows failing the read-back check
0x034                  CNT_POS      core  RO, write clears 0      [15:0] requests for positions at or above 160
0x100 + 4f             FLOW[f]      core  RO               0      f below ``NUM_FLOWS``, see below
0x400 + 4w             CAL_A[w]     core  RW               none   w below 40, [27:0] calendar word
0x500 + 4w             CAL_B[w]     core  RW               none   w below 40, [27:0] calendar word
0x600 + 4f             RATE_A[f]    core  RW               none   f below ``NUM_FLOWS``, [27:0] rate word
0x700 + 4f             RATE_B[f]    core  RW               none   f below ``NUM_FLOWS``, [27:0] rate word
====================== ============ ===== ================ ====== =================================================

At 64 flows ``FLOW``, ``RATE_A`` and ``RATE_B`` hold 64 words each (0x100 to
0x1FC, 0x600 to 0x6FC and 0x700 to 0x7FC), so every word address in those
three ranges is mapped. 0x200 and the other gaps of the map still answer
ERROR.

Bits not listed read 0 and are ignored on write. The counters saturate at
0xFFFF. Any write to a counter clears it, and a read leaves it unchanged. A write to a read-only
register is ignored and answered OKAY. ``CAL_*`` and ``RATE_*`` hold SRAM
words, which are unknown until written and are kept through a core reset.

======== ========= ================================================================
register bits      meaning
======== ========= ================================================================
CTRL     [0]       SWITCH, write 1 to request a switch to the page in bit 1, reads
                   as switch pending
CTRL     [1]       PAGE, the requested page (0 = A, 1 = B), reads as the last
                   requested page
STATUS   [0]       a page is active
STATUS   [1]       active page (0 = A, 1 = B)
STATUS   [2]       switch pending
STATUS   [3]       ``sched_ready``, the scheduler has completed a pass over the
                   incoming page; meaningful only while STATUS[2] is 1
EVENTS   [0]       SWITCH_DONE, a switch took effect
EVENTS   [1]       DROP
EVENTS   [2]       HDR
EVENTS   [3]       PAR
EVENTS   [4]       CUT
EVENTS   [5]       RDERR
EVENTS   [6]       POS
EVENTS   [7]       OVERRUN, a request came less than two cycles after a taken one
FLOW     [3:0]     ``ccnt``, committed rows
FLOW     [7:4]     ``rcnt``, rows reserved and not yet committed
FLOW     [8]       enabled on the active page (0 with no page active)
======== ========= ================================================================

A CTRL write with bit 0 at 0 has no effect. A switch request is answered
ERROR and has no effect when a switch is pending or the requested page is the
active one.

``irq`` is an hclk register, high when ``IRQ_STATUS & IRQ_ENABLE`` is not
zero. After a write that clears ``EVENTS`` bits, ``irq`` can stay high for up
to 3 hclk cycles after the write's response.

An access is answered ERROR, with no effect, in these cases:

- the size is not 32 bits, the address is not aligned, or the address is not
  in the map (including f at or above ``NUM_FLOWS`` and w at or above 40)
- a core register whose address phase is taken while the core domain is in
  reset, or before the hclk domain sees the config agent running again
- a refused switch request
- a read or write of ``CAL_X`` or ``RATE_X`` while page X is active or
  incoming (a switch to X pending), decided in the clk_core cycle in which the
  agent would access the RAM
- a read or write of ``RATE_X`` while the scheduler still reads page X
  (``sched_busy_a`` or ``sched_busy_b``), which lasts until the first clk_div4
  edge after X stops being active or incoming

Resets
------

``rst_core_n`` resets the core domain (clk_core, clk_div2, clk_div4) and
``hresetn`` the hclk domain. Either can be asserted alone, in any order and at
any time. Both clocks must run during their reset. ``rst_core_n`` must be low
for at least 3 clk_core edges and ``hresetn`` for at least 3 hclk edges.

============== ================================================== ==================================================
               ``rst_core_n`` alone                               ``hresetn`` alone
============== ================================================== ==================================================
ingress        ``in_ready`` low and no word taken. Units not yet  unaffected
               complete are lost.
egress         requests ignored, no burst, ``eg_*`` at 0. Bursts  unaffected
               in flight are cut.
AHB            core registers answer ERROR. ID, IRQ_ENABLE and    no transfer taken, ``ahb_hreadyout`` 1,
               IRQ_STATUS are served, and ``irq`` follows the     ``ahb_hresp`` 0, ``ahb_hrdata`` 0, ``irq`` 0,
               cleared ``EVENTS``.                                IRQ_ENABLE cleared
core state     no page active, no switch pending, queues empty,   kept, and the core keeps running on its
               accumulators, increments, enables, counters and    configuration
               ``EVENTS`` at 0. SRAM contents are kept.
============== ================================================== ==================================================

Let e0 be the first clk_core edge at which ``rst_core_n`` is sampled in a new
state. On assertion the core domain runs normally through e1 and is in reset
from e2, and ``in_ready`` is low after e2. A word or request sampled at e2 is
lost together with every unit not yet complete, and no burst answers it. On
release the core domain leaves reset after e1, ``core_run`` rises at e2 and
``in_ready`` at e3. The first ingress word and the first egress request are
taken at e4, the first edge at which ``in_ready`` is seen high, and requests
before e4 are ignored. That request is answered with idles, since no page is
active. Words of a unit that was cut by the reset and arrive at e4 or later
without a header are discarded.

Let h0 be the first hclk edge at which ``hresetn`` is sampled in a new state.
On release, the first transfer is taken at h2. AMBA requires
``ahb_hreadyout`` high during reset, and ``hresetn`` passes a synchronizer in
the block, so the slave still drives the reset outputs at h0 and h1. A
transfer at h0 or h1 is not taken. It completes with OKAY, read data 0 and no
effect, so the bus master must not start one. A core register access taken
at h2 may see extra wait states while the handshake of an access cut by the
reset closes.

A core register access is served once the hclk domain sees the config agent
running, and is answered ERROR before that, so an access whose address phase
is taken while the core domain is in reset is answered ERROR and never
executed. The agent runs again only after the hclk domain has seen the reset
and every access caught by it has been answered. At the specified clocks a
core register access whose address phase comes more than 66 ns (13.2 hclk
cycles) after e2 of the release, or after h2 where ``hresetn`` is released
later, is served, for every reset, a reset soon after another included. After
a reset of at least 30 clk_core edges that no core register access overlaps
(none waiting for its response at e0, none taken until the release) the
figure is 10 ns (2 hclk cycles). Both allow a synchronizer to resolve a change
at a coinciding edge either way.
An access still waiting for the agent when the core domain enters reset
is answered ERROR. A write answered this way may have taken effect before the
reset, but an access answered ERROR is never executed after its response. An
access waiting for the agent when ``hresetn`` is asserted completes in the
core domain, and its response is lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a read and a write on one bank in one clk_div2 cycle
     - Cannot happen. The write takes the other bank, which always has a free row, so a write never waits for a bank.
   * - two reads in one clk_div2 cycle
     - Cannot happen. Taken requests are at least two cycles apart and map to different clk_div2 edges.
   * - the same flow at positions two cycles apart
     - The second request sees the accumulator and queue head left by the first. Rows and carries are those of the two positions served one after the other.
   * - scheduler write of ``inc[f]`` at the edge at which the refill reads it for a request of f
     - The request uses the old increment, and requests read from the next edge on use the new one.
   * - a pop and a commit of one flow at one edge
     - Both take effect, and ``ccnt`` becomes ``ccnt - 1 + N/4``.
   * - a pop and a flush of one flow at one edge
     - Cannot happen. A flush starts two cycles after the scheduler's visit and checks in both cycles that the flow is disabled, so a pop granted from the old enable has already taken effect.
   * - a commit and a flush of one flow at one edge
     - The flush frees the rows committed before the edge, and the new unit's rows are freed at a later visit.
   * - a header and a pop, commit or release at one edge
     - Admission uses the counts before the edge.
   * - AHB read or write of the active page
     - ERROR, and the RAM is not accessed.
   * - AHB read or write of the incoming page
     - ERROR from the clk_core cycle in which the switch request is accepted. After the switch the page is active.
   * - AHB access to the page that was active, after the switch
     - Calendar words are served from the first cycle after the switch and rate words from the first clk_div4 edge after it. An access issued after software reads ``STATUS.pending`` as 0 is served.
   * - software writes against a page switch
     - AHB order decides. A write answered OKAY before the switch request is in the page when it becomes active, and a later write to that page is answered ERROR.
   * - any ``CAL_*`` or ``RATE_*`` access while a switch is pending
     - ERROR when a page is active, since both pages are then active or incoming.
   * - the switch and a request for position 0
     - The switch takes effect with the first request for position 0 after ``sched_ready``, and that request reads the new page.
   * - a header against the request for position 0 that switches pages
     - A header taken at the edge that takes the switching request, or later, is admitted by the new page's enables, and an earlier one by the old page's.
   * - a W1C write to ``EVENTS`` and an event of the same bit in one cycle
     - The bit stays set.
   * - a counter clear and an event in one cycle
     - The counter reads 1.
   * - a core register access while the core domain is in reset
     - ERROR, and never executed. ID, IRQ_ENABLE and IRQ_STATUS are served.
   * - ingress or egress while ``hresetn`` is low
     - Unaffected.
   * - first cycle after each reset
     - Ingress and egress from e4, AHB from h2, and core registers once the config agent is seen running (see Resets).
