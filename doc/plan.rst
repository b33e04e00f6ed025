Ooty-FSR plan
=============

Ooty-FSR (top module ``fsr``) is the fine-grain slot restorer of one 100G line
port. It takes fine-grain OTN service units from the demapper on its west
edge, keeps each client flow in its own FIFO in two SRAM banks, and rebuilds
the 100G FlexE calendar (twenty 5G slots of eight sub-slots, 160 positions)
for the FlexE shim on its east edge. Each flow leaves at the rate that its own
fill level asks for. The block is one flat level in ASAP7 at a 1.0 GHz core
clock, with 14 SRAM macros and 64 flows.

Data flow
---------

::

   west edge                                                        east edge
   in_* --> unpack --> wgear --> [bank 0 | bank 1] --> refill --> eg_*
            clk_core   clk_core     clk_div2            clk_core
                                       ^                  ^   ^
                             qctl (per-flow queues) ------+   | inc_a, inc_b
                                       | fill                 |
                                       +------> sched (clk_div4)
   north edge: ahb_* --> ahb (hclk) --CDC--> config agent (clk_core)
                                             --> calendar and rate RAMs

- The unpacker checks each ingress word and turns a data word into two 66b
  blocks of one flow per cycle.
- The write gearbox packs the blocks of a unit into N/4 whole rows of four
  blocks. At the header qctl either reserves N/4 rows for the flow or the whole
  unit is dropped. Rows enter a four-entry write queue.
- The buffer writes one row per clk_div2 cycle into the bank that the read of
  that cycle leaves free. A unit is committed with the macro write of its last
  row, so the reader sees only whole units.
- The refill looks up the flow of each requested calendar position, advances
  the flow's phase accumulator ``acc[f]`` by its increment, and on a carry pops
  the flow's head row. The row leaves as a two-cycle burst of four blocks.
  Positions without a row carry idle blocks.
- The scheduler visits one flow per clk_div4 cycle, runs the rate loop from
  the flow's fill level and its rate word, and writes the new increments back
  into the refill.
- The AHB-Lite port holds the registers, and a config agent in clk_core reads
  and writes the calendar and rate RAMs of the inactive page.

Units
-----

============== ===================================== =================================================
unit           clock                                 function
============== ===================================== =================================================
``fsr_unpack`` clk_core                              ingress edge registers, header decode, parity,
                                                     two blocks per cycle, ``in_ready``
``fsr_wgear``  clk_core                              row assembly, write queue, admission request,
                                                     discard markers
``fsr_qctl``   clk_core                              free-row maps, per-flow order lists and counts,
                                                     admission, commit, pop, release walker, flush,
                                                     enables ``en_a`` and ``en_b``, ``fill_snap``
``fsr_buffer`` clk_core registers, clk_div2 macros   two banks of five macros, bank choice, write row
                                                     register, read capture
``fsr_sched``  clk_div4                              rate RAMs A and B, loop filter, results
``fsr_refill`` clk_core                              egress port, calendar RAMs A and B, ``acc``,
                                                     ``inc_a``, ``inc_b``, page state, idle fill,
                                                     11-cycle pipeline
``fsr_ahb``    hclk slave, clk_core agent            AHB-Lite slave, registers, interrupt, handshake
                                                     to the config agent, the agent's run flag
``fsr_clkgen`` clk_core                              phase counter, divider gates, reset synchronizer,
                                                     ``core_run``
============== ===================================== =================================================

Kit cells appear only inside wrappers, one module a file: ``fsr_sram_256x64``,
``fsr_sram_256x34``, ``fsr_sram_64x28`` (around ``fakeram_256x64``,
``fakeram7_256x34`` and ``fakeram7_64x28``), ``fsr_icg`` (around
``ICGx2_ASAP7_75t_R``) and ``fsr_sync`` (two plain flops, no reset).

The flow count is the parameter ``NUM_FLOWS``, and it is 64 from release 1.2.
The rule was to set it between 48 and 64 after the first synthesis, at the
count that comes nearest the planned cells. A Yosys generic count of the RTL
gave 63,074 cells at 64 flows and 52,110 at 48, so releases 1.0 and 1.1 took
48. Register gating brought the same 48 flows down to 40,958 cells, 13% under
the estimate, while the buffer is sized for 64 flows (64 x 8 rows is the 512
rows of the two banks, so at 48 flows a quarter of both banks could never hold
data). Release 1.2 therefore sets the planned 64. Flow fields are 6 bits wide,
so every flow number is now legal.

Size
~~~~

The specification's figure of about 47,000 cells was an estimate made before
the design review. Release 1.0 measured 66,025 cells at 48 flows, and
release 1.1 gates the registers, which removes the feedback multiplexer ahead
of every flop that loads on an enable, so the netlist fell to 40,958 cells.
Release 1.2 at 64 flows synthesizes to 49,766 cells, 6% over the estimate.
The flow's synthesis counts ABC's mapping with its buffers, before the scan
swap and without the macros (build/pd/reports/synth_units.txt). The 56 and
64 flow counts are of the release 1.2 RTL with ``NUM_FLOWS`` set in
rtl/fsr.sv; the 48 flow count is release 1.1's.

=========== ====== ============= ============= ============= ===========================================
unit        1.0    1.1, 48       1.2 RTL, 56   1.2, 64       what sets the size
=========== ====== ============= ============= ============= ===========================================
u_qctl      36,112 24,930        28,990        32,078        free-row maps, order lists and counters
u_refill    14,706 7,041         7,917         8,687         two increment sets, accumulators
u_wgear      7,773 3,553         3,553         3,553         row assembly and the write queue
u_buffer     3,752 2,220         2,220         2,220         write row, read capture, bank requests
u_ahb        2,020 1,603         1,619         1,611         register file and configuration agent
u_unpack       923 923           924           927           unit framing and parity
u_sched        705 654           653           656           calendar walk and loop filter
u_clkgen        25 25            25            25            divider enables and gates
cells       66,025 40,958        45,910        49,766
area um2   8,062.9 6,109.5       6,775.8       7,430.6
=========== ====== ============= ============= ============= ===========================================

The per-flow share of qctl and the refill is about 550 cells a flow at 48
flows, and the step from 56 to 64 flows adds 3,856 cells (482 a flow). The
order lists of 64 x 8 x 9 bits are 4,608 flops, from 3,456 at 48 flows.

Most of the growth over the estimate is what the design review called for.
Admission needs each bank alone to hold every reserved row not yet written,
so the queue control keeps a free-row map for each bank and an order list of 8
rows for each flow with their counters, where the estimate had one shared free
list. A switch must not leave a flow at the old page's rate, so the refill
keeps a second increment set, one per rate page.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 36 18 10 36

   * - instances
     - macro
     - clock
     - contents
   * - ``u_buffer/u_bank0_data0..3``, ``u_buffer/u_bank1_data0..3``
     - fakeram_256x64
     - clk_div2
     - payload lanes 0 to 3 of each bank
   * - ``u_buffer/u_bank0_side``, ``u_buffer/u_bank1_side``
     - fakeram7_256x34
     - clk_div2
     - sideband word of each row
   * - ``u_refill/u_cal_a``, ``u_refill/u_cal_b``
     - fakeram7_64x28
     - clk_core
     - calendar pages A and B, 40 words of four 7-bit entries {valid, flow}
   * - ``u_sched/u_rate_a``, ``u_sched/u_rate_b``
     - fakeram7_64x28
     - clk_div4
     - rate pages A and B, one word per flow

All macros are single-port. The kit's Verilog models OR each write into the
old word and start unknown, and ``fakeram7_64x28`` ships an empty stub, so we
simulate with our own models in ``sim/`` (plain write, read-first, read data
unknown while ``ce_in`` is low, memory unknown at start). The macros have a
typical Liberty only. We take clock to ``rd_out`` as 218 ps for the 256-word
macros and setup as 50 ps, and every figure below that rests on them is an
estimate.

A buffer row is 290 bits: lane j payload (64 bits) in data macro j, and a
34-bit sideband word.

=========== ===================================================================
sideband    contents
=========== ===================================================================
[7:0]       sync headers, lane j at [2j+1:2j]
[11:8]      lane valid, bit 8+j for lane j (all ones in normal traffic)
[27:12]     ingress parity, bit 12+4j+i over lane j payload bits [16i+15:16i]
[33:28]     flow number
=========== ===================================================================

The refill recomputes the 16 parity bits and compares the flow number when
the row is read back. A mismatch turns the burst into idles.

Queue control
-------------

Rows have no fixed address. Each bank has a 256-bit free-row map and a free
count, and each flow has a circular order list of 8 entries {bank, row[7:0]}
with ``head``, ``ccnt`` (committed rows) and ``used`` (committed and reserved
rows). ``rcnt`` is ``used - ccnt``. ``wu`` counts the rows of the unit in the
write stage that are already written, and ``unw`` the reserved rows not yet
written over all flows.

- Admission of ``n = N/4`` rows for flow f requires the flow enabled,
  ``ccnt + rcnt + n <= 8``, and ``free0 >= unw + n`` and ``free1 >= unw + n``.
  Because each bank alone can hold every reserved row that is not yet written,
  a row write always finds a free row in whichever bank the read leaves free.
- The write row register loads from the queue head only at a clk_core edge
  that is also a clk_div2 edge. In the cycle before the next clk_div2 edge
  (``div2_last``) the bank is chosen: the bank not taken by the read of that
  edge, or with no read the bank with more free rows (bank 0 on a tie). The row
  address is qctl's registered ``next_free0`` or ``next_free1``.
- The last row of a unit with ``ok`` set commits the unit at its macro write
  (``ccnt += unit_rows``, ``rcnt -= unit_rows``, ``wu := 0``). A unit is
  committed at most 12 cycles after its last word is taken, plus the cycles
  in which the release walker holds the write queue. The last row enters the
  queue two edges after its word, at most two entries and the write stage are
  ahead of it, each takes one ``div2_last`` slot and a release one more, and
  the row is written one slot after its pop. Error-free traffic needs at most
  8 cycles.
- A last row without ``ok``, or a discard marker, is not written. The walker
  frees the ``wu`` rows already written, one per clk_core cycle. It takes them
  from a small register of the rows that the unit in the write stage has
  written (at most three), not from the order list. The write stage waits until
  it is done.
- A pop (edge t0+4 of the refill) advances ``head``, decrements ``ccnt`` and
  returns the row to its free map at that edge. The row is read at the next
  clk_div2 edge, and no write can take it before then because the write of
  that edge goes to the other bank.
- A flush frees every committed row of a flow that the scheduler finds
  disabled on the active page, through the walker, at the first visit at
  which the walker is idle; the walker frees one flow or failed unit at a
  time, so flows disabled together are freed over several passes. It starts two cycles after
  the scheduler's result and checks the enable in both cycles, so a pop
  granted from the old enable has already taken effect. The second check
  reads registers only: the flow as a one-hot word and its two enables as they
  stood in the first cycle, which cannot change in between because the
  scheduler writes the enables only in the last cycle of a clk_div4 period.
  The counters take the flush without testing ``ccnt`` for zero, because a
  flush of an empty flow changes no counter, and only the walker's start reads
  ``ccnt``. The flush starts in the same cycle as in release 1.1.
- qctl has one order-list read port. The refill's head lookup takes it in
  cycles with ``look_valid`` (between t0+2 and t0+3), and a flush step reads
  the list only in a cycle without a lookup. With requests every second cycle
  a flush of 8 rows takes about 17 cycles. The write queue is not served while
  the walker runs.

Refill pipeline and latency budget
----------------------------------

The shim asks for position p at most once every two clk_core cycles, and the
first half of the burst leaves 11 clk_core edges after the request is sampled.
The path passes through a half-rate SRAM read and back, so there is no spare
cycle for an added stage.

=================== ==========================================================
clk_core edge       stage
=================== ==========================================================
t0                  ``eg_req_valid`` and ``eg_req_pos`` in edge registers
t0+1                calendar RAM of the active page takes word pos[7:2]
t0+2                entry pos[1:0] registered (valid, flow f)
t0+3                {carry, ``acc[f]`` + increment of the active page}, enable,
                    qctl head entry and non-empty flag registered
t0+4                grant, ``acc[f]`` written back, pop, read request registered
                    (bank, row)
t0+5 or t0+6        next clk_div2 edge, macro takes the address (t0+6 when t0
                    is itself a clk_div2 edge)
t0+7 or t0+8        read data captured in clk_core, two cycles after the macro
                    edge, and held until the next capture
t0+9                capture sampled, flow and parity check registered
t0+10               idle fill
t0+11               ``eg_valid``, ``eg_first``, blocks 0 and 1 launched
t0+12               blocks 2 and 3 launched
=================== ==========================================================

The per-flow state is read at t0+3 and written at t0+4. A request two cycles
later reads it at t0+5, so back-to-back positions of one flow need no bypass.
The capture of the next read comes at t0+9 at the earliest, so the refill can
sample the capture after t0+8 at either phase, and no delay register is
needed for reads of the earlier phase.
Requests at least two cycles apart always map to different clk_div2 edges, so
one bank read per clk_div2 cycle is enough.

Rate loop
---------

The rate word holds a base increment, a target fill, a gain and an enable. At
each visit the scheduler takes the flow's committed rows from ``fill_snap``,
and raises the increment above the base when the fill is above the target and
lowers it when below (the formula is in the interface document). The refill
adds the increment of the active page at each position of the flow and sends a
row on each carry out of 16 bits, so a flow moves ``inc / 65536`` rows per
position on average while it has rows.

The refill holds two increment sets, ``inc_a`` and ``inc_b``, and qctl two
enable sets, ``en_a`` and ``en_b``. The scheduler writes each set from its own
rate page while that page is active or incoming. A switch waits for
``sched_ready``. The scheduler copies the page state at each clk_div4 edge,
and ``sched_ready`` rises ``NUM_FLOWS + 2`` clk_div4 edges after the first
copy that shows the request. At 64 flows that is 265 to 268 clk_core cycles
after the request is accepted, and the refill sees it one cycle later. By then
the result of the last flow's visit is written, so the new page's increments
are in place at the first position of the new round.

A pass over 64 flows takes 64 clk_div4 cycles, or 256 clk_core cycles, less
than one round of 160 positions at the full request rate (320 cycles). Every
flow is therefore updated at least five times in each four-round refill window
(1,280 cycles).

Bandwidth budget
----------------

Each clk_div2 cycle offers two accesses, one per bank.

=============================== ================ ================ =========================
demand                          per clk_core     per clk_div2     note
=============================== ================ ================ =========================
egress read                     0.5 row          1 row            requests two cycles apart
ingress, N = 16 (9 words)       4/9 row          0.89 row         peak write demand
ingress, N = 12 (7 words)       3/7 row          0.86 row
ingress, N = 8 (5 words)        2/5 row          0.80 row
total, worst case                                1.89 accesses    of 2
=============================== ================ ================ =========================

In blocks, the ingress carries 16/9 = 1.78, 12/7 = 1.71 or 8/5 = 1.60 blocks
per cycle with units back to back, and the egress at most 2. All three counts
are above the 100G line rate of 1.5625 blocks per clk_core cycle (100 Gb/s in
64-bit payloads at 1 GHz). Rows complete at most every second cycle and the
queue drains one row per clk_div2 cycle, so in error-free traffic with the
walker idle the four-entry queue holds at most one row after any edge.
``in_ready`` is registered and is set only after an edge at which the queue
holds at most one entry (three free), because two words can be in flight
behind it. It falls in practice only while the walker runs, for a failed
unit's release or a flush, and the queue then fills to 3 entries in
error-free traffic and to 4 with cut units.

``in_ready`` stays low for at most 63 cycles in a row, or 32 in error-free
traffic. While it is low the queue only drains, and a run ends after at most
three pops. A flush starts only in a ``div2_last`` cycle with the walker idle
and no release, and that cycle also pops the queue, so flushes back to back
drain one entry each and a run spans at most the flush under way when
``in_ready`` fell and two more (17 cycles each for 8 rows). A release blocks
the pop and the flush in its cycle and holds the walker for one cycle per
written row (at most three), and at most three entries of a run can release.
The worst case is a flush met by a 16-block unit cut after three written rows
and four units cut at their headers. The bound does not grow with the number
of flows disabled together. The bench's traffic does not reach this case.

The buffer holds 2 x 256 = 512 rows, and 64 flows of 8 rows (32 blocks) each
can ask for all of them. Admission of n rows needs ``free0 >= unw + n`` and
``free1 >= unw + n``, so a unit can be refused while rows are free in the
other bank, and a full buffer holds at most 508 to 510 of its 512 rows. The
bank choice does not bound how far the free counts drift apart. A write beside
a read always takes the other bank, so rows of a flow that is read while
others are written collect in one bank, and only the bank size stops the
drift. Since ``min(free0, free1) >= free0 + free1 - 256``, a unit
within its flow's 8 rows is always admitted while ``free0 + free1 >= 256 + unw
+ n``. Such a refusal is an ordinary drop (``CNT_DROP``, ``EVENTS.DROP``).
The unit is consumed at the ingress rate, the ingress never stalls for it, and
no admitted row is lost.

Clocking
--------

============ ================================== ========= ==============================================
clock        source                             period    drives
============ ================================== ========= ==============================================
``clk_core`` port, chip clock tree              1.0 ns    unpack, wgear, qctl, buffer registers, refill,
                                                          clkgen, calendar RAMs, config agent
``clk_div2`` ``fsr_icg`` in clkgen              2.0 ns    the ten bank macros
``clk_div4`` ``fsr_icg`` in clkgen              4.0 ns    scheduler and rate RAMs
``hclk``     port, fabric clock, asynchronous   5.0 ns    AHB slave
============ ================================== ========= ==============================================

The dividers are clock gates on the clk_core tree. A clk_core register
``phase[1:0]`` counts from 0 after reset. The clk_div2 gate is enabled in
cycles with ``phase[0] = 1`` and the clk_div4 gate in cycles with
``phase = 3``, so both pass only clk_core edges and clk_div4 rises only with
clk_div2. While ``rst`` is high both enables are 1, so every divided-domain
flop sees the synchronous reset. The gate latches its enable while the clock
is low, and the enable register sits next to the gate, so the latch output
settles half a period before the rising edge it passes and no clock cell sees
two inputs switch close together (see "Interview Question: Clock Driver Input
Alignment", The Digital Electronics Blog, section "Design measures that
shrink the problem"). There is no clock mux.

The SDC defines ``clk_div2`` and ``clk_div4`` as generated clocks on the gate
outputs, from ``clk_core`` with ``-edges {1 2 5}`` and ``-edges {1 2 9}``. The
divided clocks are high for one clk_core high phase.

Insertion and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~

===================================== ============== ==============================
item                                  clk_core       clk_div2, clk_div4
===================================== ============== ==============================
insertion delay                       350 ps target  420 ps ceiling
divider gate delay (estimate)                        37 to 60 ps
skew within the domain                80 ps          80 ps
skew to clk_core at crossing flops                   80 ps limit, 40 ps planned
setup uncertainty (3% of period)      30 ps          60 ps, 120 ps
hold uncertainty                      10 ps          10 ps
===================================== ============== ==============================

Clock buffers are LVT and flops RVT, because an RVT tree is estimated at about
365 ps, over the clk_core target. If each tree met its own insertion target
exactly, the 70 ps between 350 and 420 ps would use all but 10 ps of the
80 ps crossing budget, and the crossing groups are large (ten bank macros,
1,536 increment flops, the read capture). We therefore balance the divided
sinks at the crossing registers to the clk_core arrival there, within about
40 ps, and treat 420 ps as a ceiling only. The remaining 40 ps covers the
shift of the gate delay between the SS and FF corners.

The clock tree is built as follows:

- The tree builder puts every macro and clock gate on one macro tree, which
  clocks them well ahead of the registers. The clock pins of the 14 macros and
  the two divider gates are therefore taken off before the tree is built.
- The clk_div4 gate is moved to the middle of its sinks, and the clk_div2 gate
  into the bank channel at the height of the middle macro pair.
- The register trees of clk_core, clk_div4 and hclk are built with LVT buffers.
  Each calendar and rate macro is then hung back on through a buffer of its
  own beside its clock pin, fed from the net that feeds the nearest register
  leaf buffer of its clock.
- clk_div2 clocks only the ten bank macros and is built by hand as a spine in
  the bank channel. A buffer at the middle of the channel drives one buffer
  per macro row, and each of those drives the two macros that face each other
  across the channel.
- Each divider gate is tapped on the clk_core tree net whose arrival lets its
  sinks meet the mean clk_core register arrival.
- Release 1.1 adds 686 register gates, which stay on the tree. Before the
  tree is built, each is sized by its load (LVT ICGx2 to ICGx5) and placed at
  the centroid of its sinks. The builder gets only the root nets and the
  gated nets whose sinks spread over 40 um, so a compact gate drives its flops
  directly. Each register gate is then tapped on the ungated tree of its own
  clock where its sinks meet the mean arrival of that clock's ungated
  registers, in three passes, and a move that does not bring the sinks nearer
  is taken back. The macros hang only on ungated nets.
- Each session loads one corner. With both loaded, a divided clock takes the
  slow corner's latency up to its gate at the fast corner too, which asks for
  hold repair that the fast corner alone does not need. The tree and setup
  repair run at SS, and hold at FF is repaired in a session of its own.

Port registers sit at their edges and must stay within the port skew bound of
the mean clk_core or hclk arrival, since the port budgets count from that
mean.

Cross-ratio paths
~~~~~~~~~~~~~~~~~

Every path between clk_core and a divided clock is timed in one clk_core
period unless an enable stands behind a multicycle exception. Each exception
below has an assertion that the source holds over the window, in the section
``MULTICYCLE CHECKS`` of the unit that owns it, and the integration notes
list them.

================================ ================================ ============================================= ========== ==========
from                             to                               enable                                        setup      hold
================================ ================================ ============================================= ========== ==========
write row register (buffer)      ``wd_in`` of both banks          loaded only at clk_div2 edges                 2 -start   1 -start
bank ``rd_out``                  read capture (clk_core)          captured two cycles after the macro edge      2 -end     1 -end
``fill_snap`` (qctl)             scheduler (clk_div4)             loaded only at clk_div4 edges                 4 -start   3 -start
scheduler ``res_*``              ``inc_a``, ``inc_b``, ``en_a``,  written only in the ``phase = 3`` cycle       4 -end     3 -end
                                 ``en_b``, flush decision
agent rate port registers        rate RAM pins                    held for a whole clk_div4 period              4 -start   3 -start
================================ ================================ ============================================= ========== ==========

The remaining crossings are single-period paths with no exception: each
bank's ``ce_in``, ``we_in`` and ``addr_in`` from clk_core registers through the
bank choice (about 400 ps of slack at SS, an estimate), the page state sampled
by the scheduler, the scheduler visit number into the ``fill_snap`` select,
``sched_ready`` and ``sched_busy_a``/``sched_busy_b`` into clk_core, and rate
RAM read data into the agent. There is no clk_div2 register between a read
request and the macro, because such a register breaks the fixed latency for
requests of one of the two phases.

The core reset forces clk_div2 and clk_div4 edges at any phase, because both
divider gates are held open while ``rst`` is high so that every divided-clock
flop sees its synchronous reset. The bank and rate RAM enables are held low by
``rst``, so a forced edge takes nothing through the write row or the rate port,
and the scheduler registers that take ``fill_snap`` load their reset values
there. The result loads need ``phase = 3``, which the reset clears, so the
first load after it comes four periods after the last forced edge.

Paths between hclk and clk_core are crossings. A level request and a level
acknowledge each pass a ``fsr_sync``. The command words change only while the
request is low, and the result words only between a request's rise and its
acknowledge, so neither moves while the other side can act on its level. A
core reset leaves the acknowledge to the handshake, and an acknowledge raised
before the reset falls only with its request. The SDC bounds these paths with
``set_max_delay -ignore_clock_latency`` of 1.0 ns and ``set_false_path -hold``.

The agent sends its own run flag, ``agent_run``, to hclk in place of
``core_run``. It falls at a core reset once hclk has seen its last rise, and it
rises again only when hclk answers ``reset_seen``, which hclk raises after it
has seen the flag low with no handshake open. Until then the agent answers
every request with ERROR and executes none. A reset of any length is
therefore seen in hclk, every access that it catches is answered ERROR, and no
request raised before it is executed after it.

Modes
-----

========= ============ ============== =================================================
mode      ``scan_en``  ``test_mode``  clocks
========= ============ ============== =================================================
func      0            0              as above
shift     1            1              clk_core and hclk at 10 ns, gates held open by
                                      their test enable, so the dividers are bypassed
========= ============ ============== =================================================

Scan uses 8 chains, chains 0 to 6 on the clk_core family and chain 7 on hclk,
stitched by placement. No chain ends on the first stage of a synchronizer.
``test_mode`` bypasses the reset synchronizers.

Resets
------

``rst_core_n`` resets clk_core and both divided clocks, and ``hresetn`` resets
hclk. Both are asynchronous inputs. ``fsr_clkgen`` passes ``rst_core_n``
through a ``fsr_sync`` into the active-high ``rst``, and ``fsr_ahb`` does the
same for ``hresetn`` into ``hrst``. All other flops reset synchronously,
because ASAP7 scan flops have no asynchronous reset, so the clocks must run
during reset. ``core_run`` rises the cycle after ``rst`` falls, and every port
of the core domain is gated by it, the AHB agent through its own run flag. Every register that feeds an output resets
to 0. The SRAMs keep their contents. After a core reset no page is active and
the refill sends idles until software activates a page.

Floorplan
---------

The outline is a rectangle twice as tall as wide, sized for 52% starting
utilization of cells and macros over the core. The floorplan script measures
the cell area of the synthesized netlist after ABC's buffers are removed and
the scan flops swapped in, and derives the core from it.

============================= =========================================== ==============
item                          derivation                                  size
============================= =========================================== ==============
data macros                   8 x 16.72 x 42.00 um                        5,618 um2
sideband macros               2 x 8.93 x 42.00 um                         750 um2
calendar and rate macros      4 x 14.63 x 6.00 um                         351 um2
macros                                                                    6,719 um2
standard cells                64 flows, at the floorplan, release 1.2     7,968 um2
core area                     (7,968 + 6,719) / 0.52                      28,244 um2
core                          W x 2W, W on two sites, 2W on row pairs     118.91 x 238.14 um
die                           core and a 2.16 um margin on each side      123.23 x 242.46 um
bank column                   5 x 42 um + 4 x 0.96 um                     213.84 um tall
bank pair                     2 x 16.72 + 20 um channel                   53.44 um wide
side strips                   (118.91 - 53.44) / 2, east at least 32 um  32.7 east, 32.7 west
============================= =========================================== ==============

The planned estimate was about 6,000 um2 of cells and a core of 111 x 222 um.
The queue control state (order lists of 48 x 8 x 9 bits, two 256-bit free maps
and their counters) and the second increment set made the cells grow to
7,824 um2, so the core grew to 118.26 x 236.52 um at the same utilization in
release 1.0. The register gates of release 1.1 brought the cells down to
6,538 um2 and the core to 112.97 x 226.26 um (die 117.29 x 230.58 um,
27,044 um2, against 1.0's 29,522 um2). At 64 flows the cells are 7,968 um2,
and the die is 123.23 x 242.46 um (29,878 um2), slightly larger than 1.0's
(122.58 x 240.84 um) in both directions and under the 30,100 um2 ceiling of
the specification. The die adds a 2.16 um margin on each side for the pins. The column stands on the
bottom edge of the core and fits its height, so the banks need no split.

Placement follows the data flow:

- The two bank columns stand across the middle of the core. Bank 1 is placed
  as delivered with its pin edge facing west, and bank 0 is mirrored so that
  its pin edge faces east. Lane j of both banks then has its pins at the same
  heights across the 20 um channel.
- The macros of a column are stacked 0.96 um (20 M4 pitches) apart. Placed
  flush, the lowest pin of the upper macro sits against the obstruction of the
  lower one, and the router leaves an M4 spacing fault there that it cannot
  clear.
- The channel holds the write row register, the read capture and the bank
  request registers, about 600 flops. A data macro has 139 signal pins on its
  42 um edge, one every 0.29 um, about one per cell row. At a read pin height
  the cells need a capture flop and its multiplexers, and a write row flop
  drives ``wd_in`` of both banks from between them. The 17.84 um of rows
  between the halos therefore run at low density at the pins, which leaves
  room for hold buffers, the clk_div2 spine and the vertical address and
  control lines of both banks.
- The write path (unpack, wgear) lies along the west edge and the refill and
  egress registers in the east strip. qctl was planned east, because its
  lookup and pop close inside the refill pipeline while the write side reaches
  it only through registered signals. At about half of the cell area it does
  not fit there, and the placer spreads it over the west strip, the channel
  and the south end of the east strip.
- Buses cross the macros on M5 to M7. Each lane crosses at the height of its
  own macro, so 64 bits use about 500 free M6 tracks over a 42 um macro.
- The east strip is at least 32 um wide, because the refill and the calendar
  RAMs share it and the rows between bank 1 and the calendar RAMs must stay at
  least 14 um long to get a tap cell. Shorter rows beside a macro are removed.
- The calendar RAMs stand flush with the east edge at mid-height, 0.96 um
  apart, with their pins facing the refill.
- The rate RAMs stand in the north-east corner, flush with the top and east
  edges, beside the scheduler and the AHB unit.
- Macro halos are 1.08 um, which keeps the first rows clear for pin access.
  The channel stays at low density so there is room for hold buffers on every
  macro input (at most 75 inputs per data macro, about 0.07 um2 each).
- The macro placement, pin order, halos and channel are scripts that find
  objects by query.

Pins
~~~~

===== ===================================================================== ====== ================================
edge  ports                                                                 pins   budget
===== ===================================================================== ====== ================================
west  ``in_valid``, ``in_start``, ``in_data[127:0]``, ``in_parity[7:0]``,   140    650 ps in and out on clk_core
      ``in_ready``, ``clk_core`` at mid-height
east  ``eg_req_valid``, ``eg_req_pos[7:0]``, ``eg_valid``, ``eg_first``,    143    350 ps each way on clk_core
      ``eg_data[131:0]``
north ``hclk``, ``hresetn``, ``ahb_*``, ``irq``                              96     2.25 ns each way on hclk
south ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,         19     30% of the period
      ``scan_out[7:0]``
===== ===================================================================== ====== ================================

The ingress has 1000 - 650 - 30 = 320 ps from pin to the first flop across
139 bits, and ``in_ready`` the same from its flop to the pin. The egress has
620 ps and the AHB 2.6 ns. Every input therefore enters a register at its
edge, and ``in_ready`` and every ``eg_*`` output leave from one.

The floorplan script spreads each edge's pins evenly along the core span in
port order, on M4 on the west and east edges and on M5 on the north and south
edges. ``clk_core`` sits in the middle of the west edge and ``hclk`` in the
middle of the north edge. The 236.52 um side edges hold about 4,900 M4 tracks
each, so pin spacing is not a limit.

Power grid
----------

M1 and M2 rails follow the cell rows, and straps on M5 and M6 at a 5.4 um
pitch run over the macros' M4 supply pins. The M5 straps pick up the macro
rails, and the block supply pins are the M6 straps. Signals stay on M1 to M7.

The static IR drop limit is 3% per rail, 21 mV at the 0.7 V typical supply,
with the macro power estimates below and the cell power of the sustained
workload.

================== ======== ========== ==========
macro              count    each       total
================== ======== ========== ==========
fakeram_256x64     8        1.5 mW     12.0 mW
fakeram7_256x34    2        1.0 mW     2.0 mW
fakeram7_64x28     4        0.4 mW     1.6 mW
macros                                 15.6 mW
================== ======== ========== ==========

The macros draw about 22 mA, 10 mA of it in each bank column at the middle of
the core, farthest from the edges. The M6 straps therefore keep their full
pitch over the banks, and every strap is a supply pin along its whole length.
The 3% is the block's own share, from its supply pins to the cells, and the
drop of the chip grid up to those pins adds to it.

Measured
--------

The figures below are release 1.0's first measurements, from the build of commit 1eb3984: its synthesis,
floorplan and placement (``build/pd/place.odb``), and the clock tree of commit
ecd502d built on that placement. Timing there uses wire estimates from the
placement, not extracted parasitics, so it is not a sign-off result. The
remaining figures have not been measured yet.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - figure
     - target or estimate
     - measured
     - report
   * - ``NUM_FLOWS``
     - 48 to 64
     - 48
     - ``rtl/fsr.sv``
   * - standard cells
     - about 47,000
     - 66,239 after synthesis, 58,474 after placement
     - ``build/pd/reports/synth_units.txt``, ``build/pd/logs/place.log``
   * - standard-cell area
     - about 6,000 um2
     - 7,824 um2 at the floorplan
     - ``build/pd/logs/floorplan.log``
   * - core outline
     - 111 x 222 um
     - 118.26 x 236.52 um
     - ``build/pd/logs/floorplan.log``
   * - utilization
     - 52% at the start
     - 52.0% at the start (14,544 of 27,971 um2), 55% after placement
     - ``build/pd/logs/floorplan.log``, ``build/pd/logs/place.log``
   * - SLVT share of cells
     - at most 25%
     - 1.1% (629 of 58,474) after placement
     - ``build/pd/reports/place_slack.txt``
   * - setup slack, func, SS
     - at least 0
     - clk_core -0.5 ps after placement. No failing endpoint after the clock
       tree and its repair.
     - ``build/pd/reports/place_slack.txt``, ``build/pd/reports/cts_slack_SS.txt``
   * - hold slack, func, FF
     - at least 0
     - No failing endpoint after the fast-corner hold repair (clk_div2 -18.5 ps
       before it).
     - ``build/pd/reports/cts_hold_FF.txt``, ``build/pd/reports/cts_hold_before_FF.txt``
   * - clk_core insertion, SS
     - 350 ps
     - 220 to 289 ps after the tree, before repair
     - ``build/pd/reports/cts_latency.rpt``
   * - divided clock insertion, SS
     - 420 ps ceiling
     - clk_div2 326 to 413 ps, clk_div4 378 to 459 ps (above the ceiling at
       the rate RAM clock pins)
     - ``build/pd/reports/cts_latency.rpt``
   * - clk_core to divided skew at crossing flops, SS and FF
     - 80 ps (40 planned)
     - not yet measured
     -
   * - static IR drop
     - 3%
     - not yet measured
     -
   * - power, sustained workload
     -
     - not yet measured
     -
   * - ``data_blocks_per_cycle``
     - at least 1.5625
     - not yet measured at 48 flows
     -
   * - ``latency_cycles``
     - 11
     - not yet measured at 48 flows
     -
