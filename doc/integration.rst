Ooty-FSR integration notes
==========================

Ooty-FSR (``fsr``) is a hard block, one per 100G line port, twelve on the
chip. It sits between the demapper (west edge, across the ODU switch) and the
FlexE shim (east edge), with its AHB-Lite port on the north edge and reset and
test pins on the south edge. Since release 1.2 the core is 118.908 x 238.140 um,
twice as tall as wide, and the die adds 2.16 um on each side for the pins
(123.228 x 242.460 um, 29,878 um2). The die is larger than release 1.0's
(122.58 x 240.84 um) and release 1.1's (117.29 x 230.58 um) in both
directions, so the block's slot on the chip must be redrawn. The floorplan
script is release 1.0's, so each port keeps its edge and its place in the
order along that edge; the pins are spread evenly over the shorter edges.
The block is built with 64 flows. Port behaviour and registers are specified
in the interface document.

Signal pins of release 1.2 by edge, from ``scripts/pin_summary.tcl`` on the
placed database of run h1 (pins do not move after placement). Positions are
pin centres in um from the die's lower left corner, along the edge.

===== ==== ===== ================== ======= ================================
edge  pins layer span               pitch   clock pin
===== ==== ===== ================== ======= ================================
west  140  M4    2.988 to 239.436   1.701   ``clk_core`` at y = 120.396
east  143  M4    2.988 to 239.484   1.665
north 96   M5    2.796 to 120.444   1.238   ``hclk`` at x = 60.972
south 19   M5    5.292 to 117.948   6.259
===== ==== ===== ================== ======= ================================

Views
-----

``make handoff`` collects the views into build/handoff after ``make final``.
Every view comes from the final routed database (build/pd/final.odb), which
flow/final.tcl writes after filler placement on the ECO database. No view is
kept in the repository.

=========== =================================== ====================================================
view        file                                made by
=========== =================================== ====================================================
database    ``fsr.odb``                         flow/final.tcl
GDS         ``fsr.gds``                         flow/final.tcl, KLayout from the final DEF and the
                                                kit's cell layouts
LEF         ``fsr.lef``                         flow/final.tcl, ``write_abstract_lef`` on the final
                                                database, with ``-bloat_occupied_layers``
Liberty     ``fsr_SS.lib``, ``fsr_FF.lib``      flow/views.tcl, one session per corner on the final
                                                database and that corner's SPEF
netlist     ``fsr.v``                           flow/final.tcl, ``write_verilog`` of the final
                                                database without fillers and tap cells
SPEF        ``fsr_SS.spef``, ``fsr_FF.spef``    flow/final.tcl, OpenRCX on the final database
SDC         ``fsr_func.sdc``, ``fsr_shift.sdc`` flow/handoff_sdc.tcl, one session per mode on the
                                                final database with the SS Liberty and SPEF
=========== =================================== ====================================================

- The kit has no layout for the fakeram macros, so their cells in the GDS
  are empty.
- The kit has one set of extraction rules, so both SPEF files carry the same
  wires.
- Each Liberty view is written from a copy of the functional SDC without
  the driving cell, which the view would otherwise add to every arc from a
  port.
- The netlist has the scan chains stitched and the SRAMs as macro
  instances.

The committed SDC of each mode sources the sign-off helper, which measures
the block's own clock arrival at its port registers and names the register
nearest the mean. The integrator does not have that helper, so we read each
mode's SDC on the final database with the clock tree marked as built, and
OpenSTA's ``write_sdc`` writes it back. Note that ``write_sdc`` does not fold
the arrival into the delay. Every port delay keeps the specification's value
and names the clock pin of the chosen register with ``-reference_pin``, so the
integrator's timer counts it from the clock arrival at that pin, at each
corner. Other changes from the committed SDC:

- Variables and wildcards are expanded to single ports, pins and cells.
- Every clock is propagated.
- Exceptions that differ only in their start points are merged into one
  command, and default options are left out (``-end`` on a setup multicycle
  path, ``-start`` on a hold one).
- Comments are lost. The reasons for the exceptions are in the cross-ratio
  section below and in constraints/.

``write_sdc`` writes bare numbers in the session's units, which the kit's
cell Liberty sets to ps and fF. The script adds
``set_units -time ps -capacitance fF`` after ``current_design``, so a timer
with other units reports the mismatch.

flow/handoff_check.tcl then reads each SDC in a fresh OpenSTA session, without
the database, with the SS Liberty and ``fsr.v``, as the integrator's timer
would. ``make handoff`` fails when the check finds any of these:

- a read error, or any warning from ``read_verilog``, ``link_design`` or
  ``read_sdc`` (a name that matches nothing is only a warning in OpenSTA)
- a ``source`` command or a call of the helper
- no ``set_units`` line in ps and fF
- a command of the committed SDC that is missing
- a clock of the committed SDC that is missing, or a divided clock that is
  not a generated clock

Clocks
------

=============== =========== ========================================================
clock           frequency   notes
=============== =========== ========================================================
``clk_core``    1.0 GHz     from the chip clock tree, pin on the west edge at
                            mid-height, 100 MHz in shift mode
``hclk``        200 MHz     fabric clock, asynchronous to ``clk_core``, north edge,
                            100 MHz in shift mode
=============== =========== ========================================================

``clk_div2`` and ``clk_div4`` are made inside the block by clock gates and are
not seen at the ports. Their high time is one ``clk_core`` high phase, and
the gates pass their enables in the low phase. The constraints assume a 50%
duty cycle on ``clk_core``, and any duty-cycle error of the chip tree comes
straight off both. The block's own ``clk_core`` insertion is contained in the
Liberty arcs. The port budgets count from the mean clock arrival at the
block's port registers, so the top level balances the demapper and shim
registers against the Liberty view, not against the clock pin.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Since release 1.1 every group of eight or more flops that share a load
enable is clocked through an integrated clock gate of its own (``fsr_icg``,
an ASAP7 ICG cell that latches its enable while the clock is low). At 64 flows
there are 870 register gates in the RTL besides the two divider gates, and
11,474 of the 11,717 flops that load on an enable (97.9%) sit behind one
(``make gated-share``). A gated
flop is clocked only in the cycles in which it loads.

========== ===== ============ ==========================================================
unit       gates flops a gate groups
========== ===== ============ ==========================================================
u_qctl     582   9 to 22      order-list words, counters by flow pair, free maps by 16 rows
u_refill   205   9 to 22      ``acc``, ``inc_a`` and ``inc_b`` by flow, egress blocks by lane
u_wgear    46    9 to 34      write queue entries by word, row assembly by lane
u_buffer   20    12 to 32     write row and read capture, two gates a lane
u_ahb      15    8 to 35      register file, counters, command and result words, rate port
u_sched    2     17           result sets of rate pages A and B
========== ===== ============ ==========================================================

- Test enable. Every gate has ``scan_en`` on its test enable, so scan shift
  clocks every flop and capture uses the functional enables. In functional
  mode ``scan_en`` must be held low, which the SDC states by case analysis.
- Resets. A group that has a synchronous reset takes ``rst`` into its gate's
  enable. Groups that are not reset (the AHB agent's command and result
  words, the write row, queue entries, read capture, rate port and ``inc``
  sets) keep their functional enable alone, so a core reset never reloads
  them under a raised handshake.
- Enables come from registers of the gate's own clock. Scheduler results are
  registered in ``clk_core`` before they open the ``inc`` gates.
- Each gate stands at the centroid of its sinks and is sized by its load
  (LVT ICGx2 to ICGx5), and drives its flops directly. Before the tree is
  built, a gate whose sinks' clock slew is estimated over 42 ps at TT, or
  whose flops spread over 40 um, is split in two by location; the copy has
  the original's clock, enable and test enable nets. Run h1's layout has
  1,236 register gates, 366 of them copies (304 in the refill).
- The gates are tapped on the ungated tree of their own clock where their
  sinks meet the mean arrival of that clock's ungated registers. The 14 macro
  clock pins hang only on ungated nets (``make check-macro-clocks``).
- Each gate's enable has its own setup and hold check against the gate's
  clock pin, which arrives ahead of its flops. These checks are part of the
  slack in every mode and corner.

Measured clocks
~~~~~~~~~~~~~~~

Arrivals at the register clock pins of the final database of run h11
(release 1.3), with extracted wires and without OCV derates
(scripts/clock_report.tcl, one corner a session, in sign-off run h12), in ps.
The specification's limits are 350 ps of insertion on ``clk_core``, 420 ps on
the divided clocks, 80 ps of skew and 60 ps of clock slew at TT. Gated sinks
are counted in their clock's skew.

========== ===== ===== ===================== ===================== ======= =======
clock      sinks gated SS min / mean / max   FF min / mean / max   SS skew FF skew
========== ===== ===== ===================== ===================== ======= =======
clk_core   12691 11373 248.5 / 285.5 / 321.3 147.9 / 171.4 / 203.9 72.8    55.9
clk_div2   10    0     268.0 / 289.5 / 303.6 158.9 / 179.7 / 193.3 35.6    34.4
clk_div4   72    34    256.7 / 264.9 / 285.0 145.0 / 152.1 / 166.7 28.3    21.8
hclk       123   63    96.2 / 102.4 / 110.8  54.3 / 59.9 / 64.0    14.6    9.7
========== ===== ===== ===================== ===================== ======= =======

The ``clk_div2`` sinks are the ten bank macros. The worst register clock slew
at TT is 53.6 ps (``u_refill/inc_b[410]``), from the same script's TT session
and from sign-off's ``clocks`` check. The layout has 1,238 register gates:
the RTL's 870, the 367 copies that the tree stage's gate split made, and one
copy that the slew pass of the ECO made, each on its original's clock, enable
and test enable nets.

Skew at the crossing registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register pair with a path between ``clk_core`` and a divided clock, in
each direction, from the same run. The skew of a pair is its capture arrival
minus its launch arrival, and the worst is the largest in magnitude, against
the specification's 80 ps.

=================== ====== ===== ====== ======= ===== ======================================================================
direction           corner pairs launch capture worst worst pair
=================== ====== ===== ====== ======= ===== ======================================================================
clk_core > clk_div2 SS     812   285.2  288.8   -45.5 ``u_buffer/write_word[167]`` > ``u_buffer/u_bank1_data2/u_ram``
clk_div2 > clk_core SS     580   288.7  295.6   +32.9 ``u_buffer/u_bank1_data2/u_ram`` > ``u_buffer/rd_row_data[128]``
clk_core > clk_div4 SS     294   289.3  267.2   -56.2 ``u_clkgen/u_reset_sync/q`` > ``u_sched/res_inc_b[8]``
clk_div4 > clk_core SS     3794  261.6  291.2   +64.1 ``u_sched/res_inc_a[14]`` > ``u_refill/inc_a[430]``
clk_core > clk_div2 FF     812   174.9  179.0   +34.1 ``u_refill/rd_req`` > ``u_buffer/u_bank1_data0/u_ram``
clk_div2 > clk_core FF     580   178.9  176.0   -31.2 ``u_buffer/u_bank0_side/u_ram`` > ``u_buffer/rd_row_data[256]``
clk_core > clk_div4 FF     294   174.3  153.5   -45.9 ``u_clkgen/u_reset_sync/q`` > ``u_sched/res_inc_a[9]``
clk_div4 > clk_core FF     3794  149.1  174.4   +54.1 ``u_sched/res_inc_a[3]`` > ``u_refill/inc_a[675]``
=================== ====== ===== ====== ======= ===== ======================================================================

The worst crossings are between the scheduler's result registers on
``clk_div4`` and the refill and qctl registers behind their register gates,
which are clocked later than the ``clk_div4`` registers. At the bank macros,
whose clock pins sit on the ``clk_div2`` branch, the macro arrival is taken at
its clock pin, and the macro's own clock to output comes from its
typical-only Liberty, so those pairs are estimates.

Resets
------

``rst_core_n`` and ``hresetn`` are asynchronous active-low inputs, each
synchronized inside the block with two flops, and either can be asserted alone
and in any order. Flops reset synchronously, so both clocks must run while
their reset is low. Hold ``rst_core_n`` low for at least 3 ``clk_core`` edges
and ``hresetn`` for at least 3 ``hclk`` edges. Tie ``scan_en`` and
``test_mode`` to 0 in functional operation, because ``test_mode`` bypasses the
reset synchronizers.

- After ``rst_core_n`` rises, ``in_ready`` rises within four ``clk_core``
  edges. The demapper and shim need no other signal.
- The fabric must hold its masters off the block in the first two ``hclk``
  cycles after ``hresetn`` rises (h0 and h1), and the first transfer is taken
  at h2. AMBA requires ``ahb_hreadyout`` high during reset, and the block
  synchronizes ``hresetn``, so a transfer in those cycles sees a ready slave
  that is still in reset. It completes with OKAY and has no effect.
- Core-side registers answer ERROR while the core domain is in reset and
  until the hclk side sees the config agent running again. An access whose
  address phase comes more than 66 ns (13.2 ``hclk`` cycles) after e2 of
  the release, or after h2 where ``hresetn`` is released later, is served;
  after a reset of at least 30 ``clk_core`` edges that no core register
  access overlaps, more than 10 ns (doc/interface.rst, Resets). An access
  answered ERROR is never executed later. ID, IRQ_ENABLE and IRQ_STATUS are served
  throughout a core reset.
- After a core reset no page is active and every burst carries idles. Software
  writes one page of calendar and rate words, requests a switch to it and
  waits for ``STATUS.pending`` to read 0. A switch takes effect at a request
  for position 0, so the shim must be requesting positions.

Port budgets
------------

Budgets are external delays against the mean clock arrival at the port
registers. Every input enters a register at its edge and every output leaves
one, so no port path passes through logic or a macro.

========================== ========== ============== ============== ==================
ports                      clock      input delay    output delay   left inside
========================== ========== ============== ============== ==================
``in_*`` (west)            clk_core   650 ps         650 ps         320 ps
``eg_*`` (east)            clk_core   350 ps         350 ps         620 ps
``ahb_*``, ``irq`` (north) hclk       2.25 ns        2.25 ns        2.6 ns
scan ports (south)         own chain  30% of period  30% of period
========================== ========== ============== ============== ==================

Minimum delays are 0 on every port. The egress request registers sit on the
late east end of the ``clk_core`` tree, where hold repaired on wire estimates
read about 16 ps optimistic after detailed routing. That margin is kept by the
flow, in the hold repair of the routed-database ECO on extracted wires, and not
in the SDC. The resets are asynchronous and need no budget. The budgets
assume a BUFx4_ASAP7_75t_R driver on every input and a 10 fF load on every
output. The ingress budget is the tightest, because the demapper sits across
the ODU switch. Each edge's pins are spread evenly along the core span in port
order, with ``clk_core`` in the middle of the west edge and ``hclk`` in the
middle of the north edge.

Cross-ratio multicycle paths
----------------------------

The divided clocks are internal, so these exceptions matter only to a flat
timing run of the chip, which must take them from the block's SDC. Every other
path between ``clk_core`` and a divided clock is timed in one ``clk_core``
period. The table follows the SDC's exceptions in their order, one row for
each pair of setup and hold lines.

Each exception has an assertion that its source holds over the window, in the
section ``MULTICYCLE CHECKS`` of the unit that owns it. The assertions are
armed from the first ``clk_core`` edge after the first reset, and every bench
run carries them, so every run shows each enable holding its data. Each
assertion is also seen to fire on a broken enable: a fault of the sign-off
configuration (tests/cases/) patches the enable, and the bench must fail on
that assertion in every whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 20 9 30 22 19

   * - from, to
     - setup, hold
     - enable and reason
     - assertion
     - fault
   * - write row registers ``write_word``, ``write_par``, ``write_sync`` and
       ``write_flow`` (``clk_core``) to ``wd_in`` of both banks (``clk_div2``)
     - 2, 1 -start
     - ``div2_last``. The registers load only on ``wq_pop``, which needs
       ``div2_last``, so the row changes only at ``clk_core`` edges that are
       also ``clk_div2`` edges and holds for the whole ``clk_div2`` period.
     - ``fsr_buffer``: ``write_data`` (the row that they and the constant
       lane-valid bits make) stable unless ``div2_last`` was high
     - write_row_without_div2_last
   * - bank ``rd_out`` (``clk_div2``) to read capture ``rd_row_data``
       (``clk_core``)
     - 2, 1 -end
     - ``read_wait2``. The capture loads only two ``clk_core`` edges after
       the macro edge of its read, which fixes the 11-cycle latency.
     - ``fsr_buffer``: ``read_wait2`` only in a ``div2_last`` cycle, and
       ``rd_row_data`` stable unless ``read_wait2`` was high
     - read_capture_one_cycle_early (``read_capture_stable``),
       read_wait_off_div2_last (``read_wait2_on_div2_last``, 6 of 12 runs)
   * - ``fill_snap`` (``clk_core``, qctl) to the scheduler (``clk_div4``)
     - 4, 3 -start
     - ``phase = 3``. The snapshot loads only at ``clk_div4`` edges and holds
       for the whole scheduler cycle.
     - ``fsr_qctl``: ``fill_snap`` stable unless ``phase`` was 3
     - fill_snapshot_in_phase_one
   * - config agent rate port ``rate_ce``, ``rate_we``, ``rate_page``,
       ``rate_addr``, ``rate_wdata`` (``clk_core``) to the rate RAM pins
       (``clk_div4``)
     - 4, 3 -start
     - ``div4_last``. The registers load only on ``rate_start`` and
       ``rate_end``, both in a ``div4_last`` cycle, and hold until the next
       ``clk_div4`` edge, where the RAM takes them.
     - ``fsr_ahb``: the rate port stable unless ``div4_last`` was high
     - rate_port_without_div4_last
   * - scheduler ``res_*`` (``clk_div4``) to ``inc_a``, ``inc_b`` (refill),
       ``en_a``, ``en_b``, ``flush_stage1``, ``flush_flow`` (qctl)
     - 4, 3 -end
     - ``phase = 3``. The results hold for a whole ``clk_div4`` period and
       are taken only in its last ``clk_core`` cycle.
     - ``fsr_refill``: ``res_*`` and ``inc_a``, ``inc_b`` stable unless
       ``phase`` was 3. ``fsr_qctl``: ``en_a``, ``en_b`` stable unless
       ``phase`` was 3, and ``flush_stage1`` set only after a ``phase = 3``
       cycle
     - increment_write_in_phase_two (``increments_stable``),
       scheduler_results_off_div4_edge (``results_stable``),
       enable_write_in_phase_two (``enable_pages_stable``),
       flush_stage_off_phase_three (``flush_stage1_on_phase3``)

Since release 1.1 each assertion has a label and every one is fired by a
fault of its own (tests/cases/, run by sign-off's ``faults`` check). The
``read_wait2`` fault fails 6 of the 12 bench runs, because the other runs
never request a read off a ``div2_last`` cycle. In release 1.1 the gated
groups at the end of these paths keep their exceptions, and each gate's
enable is the exception's qualified enable.

Paths between ``hclk`` and ``clk_core`` are a request and acknowledge
handshake and the agent's run flag with its ``reset_seen`` answer, each
through a two-flop synchronizer. The command words change only while the
request is low and the result words only between a request and its
acknowledge, a core reset included. They are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns
with ``set_false_path -hold``.

SRAM models
-----------

The 14 macros are the kit's fakeram abstracts, and these results rest on
them:

- Timing into and out of the macros, from a typical-only Liberty used at
  every corner (218 ps clock to ``rd_out``, 50 ps setup). This covers the bank
  pins, the read capture, the calendar read and the rate RAM reads. Port
  timing in the Liberty view does not pass through a macro.
- Power and IR drop, from the macro estimates of 1.5 mW (256x64), 1.0 mW
  (256x34) and 0.4 mW (64x28), 15.6 mW for the 14 macros of one block and
  187 mW for twelve blocks.
- Size, pin positions and blockages, from the kit's abstract LEF. DRC and
  LVS judge only what the kit draws for the macros.
- Function, from the project's own simulation models, since the kit's
  Verilog ORs each write into the old word.

Every figure resting on them is an estimate.

Power and IR drop
-----------------

Power and drop of run h12 (release 1.3, 64 flows) come from sign-off's ``power``
and ``ir`` checks on the final netlist with its extracted wires, with the
activity of the bench's sustained workload at 1.0 GHz and TT. Both are
estimates, because the macros' power comes only from their Liberty and the
estimates in the limits.

==================== ==========
item                 value
==================== ==========
total power          55.8 mW
macros               37.8 mW
clock network        7.2 mW
sequential           4.0 mW
combinational        6.8 mW
leakage              1.8 mW
logic power          18.1 mW
static IR drop       9.6 mV (1.38% of 0.7 V)
==================== ==========

The block is held to a static IR drop of 3% of the supply (21 mV at 0.7 V)
from its own supply pins to its cells, with every M6 strap fed along its
length (44 pin shapes for each of VDD and VSS). A chip's drops add across
levels, so the top-level grid must deliver the supply at those straps within
the chip budget less the block's 3%. The banks stand in the middle of the
block, so the top grid must reach the straps over the whole block and not
only at its edges. The block's signals use M1 to M7, so the top grid lands on
the M6 straps through M7.
