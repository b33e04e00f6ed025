Ooty-FSR plan
=============

Ooty-FSR (top module ``fsr``) is the fine-grain slot restorer of one 100G line
port. It takes fine-grain OTN service units from the demapper on its west
edge, keeps each client flow in its own FIFO in two SRAM banks, and rebuilds
the 100G FlexE calendar (twenty 5G slots of eight sub-slots, 160 positions)
for the FlexE shim on its east edge. Each flow leaves at the rate that its own
fill level asks for. The block is one flat level in ASAP7 at a 1.0 GHz core
clock, with 14 SRAM macros and about 47,000 cells at 64 flows.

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
                                                     register, read capture and phase delay
``fsr_sched``  clk_div4                              rate RAMs A and B, loop filter, results
``fsr_refill`` clk_core                              egress port, calendar RAMs A and B, ``acc``,
                                                     ``inc_a``, ``inc_b``, page state, idle fill,
                                                     11-cycle pipeline
``fsr_ahb``    hclk slave, clk_core agent            AHB-Lite slave, registers, interrupt, handshake
                                                     to the config agent
``fsr_clkgen`` clk_core                              phase counter, divider gates, reset synchronizer,
                                                     ``core_run``
============== ===================================== =================================================

Kit cells appear only inside wrappers, one module a file: ``fsr_sram_256x64``,
``fsr_sram_256x34``, ``fsr_sram_64x28`` (around ``fakeram_256x64``,
``fakeram7_256x34`` and ``fakeram7_64x28``), ``fsr_icg`` (around
``ICGx2_ASAP7_75t_R``) and ``fsr_sync`` (two plain flops, no reset). The flow
count is the parameter ``NUM_FLOWS``, 64 planned and 48 to 64 accepted, fixed
after the first synthesis. Flow fields stay 6 bits wide at any count.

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
with ``head``, ``ccnt`` (committed rows), ``rcnt`` (reserved rows not yet
committed) and ``wu`` (rows written since the last commit). ``unw`` counts the
reserved rows not yet written over all flows.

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
  (``ccnt += unit_rows``, ``rcnt -= unit_rows``, ``wu := 0``).
- A last row without ``ok``, or a discard marker, is not written. The release
  walker frees the ``wu`` rows already written, one per clk_core cycle, and the
  write stage waits until it is done.
- A pop (edge t0+4 of the refill) advances ``head``, decrements ``ccnt`` and
  returns the row to its free map at that edge. The row is read at the next
  clk_div2 edge, and no write can take it before then because the write of
  that edge goes to the other bank.
- A flush frees every committed row of a flow that the scheduler finds
  disabled on the active page, through the walker.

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
t0+3                ``acc[f]``, increment and enable of the active page, qctl
                    head entry and non-empty flag registered
t0+4                carry and grant, ``acc[f]`` written back, pop, read request
                    registered (bank, row)
t0+5 or t0+6        next clk_div2 edge, macro takes the address (t0+6 when t0
                    is itself a clk_div2 edge)
t0+7 or t0+8        read data captured in clk_core, two cycles after the macro
                    edge
t0+8                a read captured at t0+7 is delayed one cycle, so every row
                    is presented at t0+8
t0+9                flow and parity check
t0+10               idle fill
t0+11               ``eg_valid``, ``eg_first``, blocks 0 and 1 launched
t0+12               blocks 2 and 3 launched
=================== ==========================================================

The per-flow state is read at t0+3 and written at t0+4. A request two cycles
later reads it at t0+5, so back-to-back positions of one flow need no bypass.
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
``sched_ready``, which is set after ``NUM_FLOWS + 2`` visits with the incoming
page readable, so the new page's increments are in place at the first
position of the new round.

A pass over 64 flows takes 256 clk_core cycles, less than one round of 160
positions at the full request rate (320 cycles). Every flow is therefore
updated at least four times in each four-round refill window.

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
64-bit payloads at 1 GHz). Within a unit a row completes every second cycle
and the queue drains one row per clk_div2 cycle, so the four-entry queue holds
at most two rows in error-free traffic. ``in_ready`` falls while fewer than two
entries are free, which covers the word already in flight behind the
registered ready. It falls in practice only while the release walker runs.

The buffer holds 2 x 256 = 512 rows, which is 8 rows (32 blocks) for each of
64 flows.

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
2,048 increment flops, the read capture). We therefore balance the divided
sinks at the crossing registers to the clk_core arrival there, within about
40 ps, and treat 420 ps as a ceiling only. The gates sit near the clk_core
root so that the gate delay takes the place of one buffer stage. The tree
builder clocks macros about 150 ps early, so macro clock pins are taken off its
macro tree and hung on the register tree after it is built. The remaining
40 ps covers the shift of the gate delay between the SS and FF corners.

Port registers sit at their edges and must stay within the port skew bound of
the mean clk_core or hclk arrival, since the port budgets count from that
mean.

Cross-ratio paths
~~~~~~~~~~~~~~~~~

Every path between clk_core and a divided clock is timed in one clk_core
period unless an enable stands behind a multicycle exception. Each exception
below has a testbench assertion that the source holds over the window.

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

Paths between hclk and clk_core are crossings. A level request and a level
acknowledge each pass a ``fsr_sync``, data is held while the request is up,
and the SDC bounds them with ``set_max_delay -ignore_clock_latency`` of 1.0 ns
and ``set_false_path -hold``.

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
of the core domain is gated by it. Every register that feeds an output resets
to 0. The SRAMs keep their contents. After a core reset no page is active and
the refill sends idles until software activates a page.

Floorplan
---------

The outline is a rectangle twice as tall as wide, sized for 52% starting
utilization of cells and macros over the core.

============================= =========================================== ==============
item                          derivation                                  size
============================= =========================================== ==============
data macros                   8 x 16.72 x 42.00 um                        5,618 um2
sideband macros               2 x 8.93 x 42.00 um                         750 um2
calendar and rate macros      4 x 14.63 x 6.00 um                         351 um2
macros                                                                    6,719 um2
standard cells (estimate)     about 47,000 cells at 0.128 um2             about 6,000 um2
core area                     (6,000 + 6,719) / 0.52                      24,460 um2
core                          W x 2W = 24,460                             111 x 222 um
bank column                   5 x 42 um                                   210 um tall
bank pair                     2 x 16.72 + 20 um channel                   53.4 um wide
side strips                   (111 - 53.4) / 2                            28.8 um each
============================= =========================================== ==============

The outline keeps the 2:1 ratio, and the core margin is taken from the core
height. A core shorter than 215 um (210 um column and its halos) needs each
bank split into two sub-columns. That happens below about 5,300 um2 of cells
(215 x 107.5 x 0.52 - 6,719), which a count of 48 flows could reach. Each
further 1,000 um2 of cells adds 1,923 um2 of core, or about 4.3 um of width
and 8.7 um of height.

The queue control and the second increment set add state that the cell
estimate above does not hold: order lists of 64 x 8 x 9 bits in place of
64 x 8 bank bits, two 256-bit free maps and 1,024 more increment bits. That is
about 5,600 flops, roughly 1,600 um2 of DFFHQNx1 before their multiplexers.
If the first synthesis confirms it, the core grows to about 117 x 235 um at
the same utilization, or ``NUM_FLOWS`` comes down.

Placement follows the data flow:

- The two bank columns stand across the middle of the core. Bank 1 is placed
  as delivered with its pin edge facing west, and bank 0 is mirrored so that
  its pin edge faces east. Lane j of both banks then has its pins at the same
  heights across the 20 um channel.
- The channel holds the write row register, the read capture, the odd-phase
  delay register and the bank request registers, about 910 flops and 580
  two-input multiplexers (about 340 um2, 8% of the channel). A data macro has
  139 signal pins on its 42 um edge, one every 0.29 um, about one per cell
  row. At a read pin height the cells need about 3 um of row (capture and
  delay flops and their multiplexers), and a write row flop drives ``wd_in``
  of both banks from between them. The 16 um of rows between the 2 um halos
  therefore run at about 20% at the pins, which leaves room for hold buffers,
  clock taps and the vertical address and control lines of both banks.
- The write path (unpack, wgear) lies in the west strip and the refill, qctl
  and egress registers in the east strip. qctl sits east because its lookup
  and pop close inside the refill pipeline, while the write side reaches it
  only through registered admission and commit signals.
- Buses cross the macros on M5 to M7. Each lane crosses at the height of its
  own macro, so 64 bits use about 500 free M6 tracks over a 42 um macro.
- The calendar RAMs sit near the east edge at mid-height, next to the egress
  request registers.
- The rate RAMs and the scheduler sit at the north end of the east strip,
  below the AHB unit, near the increment sets they write.
- Macro halos are 2 um, which keeps the first rows clear for pin access.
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
edge, and ``in_ready`` and every ``eg_*`` output leave from one. The 222 um
side edges hold about 4,600 M4 tracks each, so pin spacing is not a limit.

Power grid
----------

M1 and M2 rails follow the cell rows, and straps on M5 and M6 run over the
macros' M4 supply pins. The block supply pins are the M6 straps. Signals stay
on M1 to M7.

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

These figures come from the flow and the testbench and are filled in as the
runs complete. None has been run yet.

================================== ======================= ==========
figure                             target or estimate      measured
================================== ======================= ==========
``NUM_FLOWS``                      64 (48 to 64)
standard cells                     about 47,000
standard-cell area                 about 6,000 um2
core outline                       111 x 222 um
starting utilization               52%
SLVT share of cells                at most 25%
setup slack, func, SS              at least 0
hold slack, func, FF               at least 0
clk_core insertion                 350 ps
divided clock insertion            420 ps ceiling
clk_core to divided skew at        80 ps (40 planned)
crossing flops, SS and FF
static IR drop                     3%
power, sustained workload
``data_blocks_per_cycle``          at least 1.5625
``latency_cycles``                 11
================================== ======================= ==========
