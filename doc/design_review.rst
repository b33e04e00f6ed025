Ooty-FSR design review
======================

The plan was reviewed before any design work, with only the requirements and
the plan at hand, by working concrete cases through it. Rows R1 to R9 are the findings of that
review. Rows S1 to S5 come from a second review of the queue, page and flow
rules, and the plan and interface carry every fix. Rows T1 and T2 record two
AHB reset cases settled while the RTL was written. Rows G1 to G3 come from
the review of the release 1.1 plan (register clock gating), which read the
requirements, the whole plan and the released design. Rows F1 to F5 come from
the review of the release 1.2 plan (64 flows) in the same way. Rows H1 to H3
are faults of release 1.2 where a core reset meets the AHB handshake and the
divider gates, repaired for release 1.3. Bench runs are named by
their ``+test=`` plusarg. Each multicycle exception has an assertion that its
source holds over the window, in the unit that owns it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A request sampled at an odd clk_core edge registers its bank request
       one period before the clk_div2 edge. Timing it as a 2 ns path breaks
       the exception's enable, and obeying the enable makes the latency 12.
       Extra clk_div2 registers in the buffer cost two more cycles.
     - serious
     - No clk_div2 register between request and macro. ``ce_in``,
       ``we_in``, ``addr_in`` and the bank choice are one-period clk_core
       paths. The read capture holds until the next capture, and the refill
       samples it after t0+8 at either phase.
     - ``test=latency`` (both phases, back to back and spaced, latency 11
       each), the multicycle assertions in ``fsr_buffer``, setup at SS
   * - R2
     - Units of 5 blocks make a row of 4 and a row of 1. A 5G flow then needs
       10 rows a round for 8 positions and loses 20%, and write demand
       reaches one row per clk_div2 cycle.
     - serious
     - Counts 8, 12 and 16 only, others are header errors. Rows are always
       whole and peak write demand is 0.89 per clk_div2 cycle.
     - ``test=workload`` (each legal count at its full share),
       ``test=mixrates`` (5G flows of each count, no drop),
       ``test=ingress_errors`` (illegal counts dropped and counted)
   * - R3
     - The kit's fakeram models OR each write into the old word and start
       unknown, and ``fakeram7_64x28`` has an empty stub, so no data block
       can be seen in simulation.
     - serious
     - Own simulation models of the three macros, plain write and read,
       named in the sign-off configuration. Figures resting on the macros are
       marked as estimates.
     - every bench run on RTL and netlist, ``test=bank_pressure`` (rows
       reused many times read back their new contents)
   * - R4
     - A 16-block unit with bad parity in its last word already has rows in
       the FIFO, and a FIFO that fills mid-unit drops a middle row. Either
       way a unit arrives in part.
     - serious
     - Rows are reserved at the header or the unit is dropped whole. A unit
       commits only with its last row, and a failed or cut-short unit
       releases its rows.
     - ``test=ingress_errors`` (parity in the last word, cut short, full at
       the header), reference model comparison
   * - R5
     - After a switch to page B and a rewrite of A, ``rst_core_n`` alone
       resets the page bit to A, and the refill sends rows in positions the
       shim gave to other clients.
     - serious
     - The page state lives in the core domain only. After a core reset no
       page is active and the refill sends idles until software activates
       one.
     - ``test=core_reset`` (mid-traffic after a switch, idles until
       activation, access in the first cycle after reset)
   * - R6
     - Software asks for a switch to B and then writes one more rate word to
       B. The write meets the scheduler's first read of B in the single-port
       RAM, so it is lost or a flow runs on another flow's settings.
     - serious
     - Accesses to the incoming page get ERROR, decided in clk_core in the
       cycle the agent would drive the RAM. The rate page changes only at a
       clk_div4 edge with no agent access open.
     - ``test=switch`` (writes in every cycle around a switch land or get
       ERROR, no lost write and no wrong increment)
   * - R7
     - An RVT clock tree is estimated at about 365 ps, over the 350 ps
       insertion target, and the divider gates add 37 to 60 ps.
     - moderate
     - LVT clock buffers, RVT flops.
     - no bench run. The clock tree report of the placed design gives 220 to
       289 ps at SS on wire estimates. Routed insertion at both corners is
       not measured yet.
   * - R8
     - The insertion targets differ by 70 ps and leave 10 of the 80 ps
       crossing skew budget. The crossing groups are large and the stock tree
       clocks SRAMs about 150 ps early.
     - moderate
     - Divided trees balanced to the clk_core arrival at the crossing flops
       within about 40 ps, 420 ps only a ceiling. Macro and gate clock pins
       taken off before the tree, gates tapped where their sinks meet the
       clk_core mean, clk_div2 built by hand in the bank channel.
     - no bench run. Routed skew at the crossing flops, both corners, is not
       measured yet.
   * - R9
     - The west edge carries 139 pins, not 138, and the two bank columns
       with their channel are about 53 um wide, not a third of the core.
     - moderate
     - Corrected in the plan.
     - no bench run needed
   * - S1
     - The committed tail advanced when the last word passed its checks, but
       the last row could still wait in the write queue. A read of that flow
       in between would read a row that was not yet written.
     - serious
     - A unit commits at the macro write of its last row.
     - ``test=commit_order`` (egress reads of a flow while its units are
       written, pop and commit at one edge)
   * - S2
     - With four fixed row slots per flow in each bank, a write whose flow
       has free slots only in the bank that the reads keep taking waits
       behind them, and the whole write queue stalls at line rate.
     - serious
     - Free-row maps per bank and per-flow order lists. Admission requires
       that each bank alone holds all reserved rows not yet written, so a
       write always goes to the bank the read leaves free. With no read the
       emptier bank is chosen.
     - ``test=bank_pressure`` (reads held on one bank while flows are near
       full)
   * - S3
     - At a switch the refill kept the old page's increments until the
       scheduler visited each flow again, up to 256 cycles. A flow whose
       share changed ran at the old rate and could underrun or overflow.
     - serious
     - Two increment sets, one per page, each written from its own rate
       page. The switch waits until the scheduler has completed a full pass
       over the incoming page.
     - ``test=switch`` (rates changed at the switch, checked from the first
       position of the new page)
   * - S4
     - Only writes to the incoming page were refused. A read of it used the
       single-port RAM in the cycle the refill or the scheduler needed it.
     - serious
     - Reads and writes of the active or incoming page get ERROR, and rate
       pages also while the scheduler still reads them, decided in the access
       cycle.
     - ``test=switch``, ``test=ahb_errors``
   * - S5
     - A flow removed from the calendar kept its rows. Given to a new
       client, its first positions carried the old client's data, and its
       units kept taking shared rows.
     - serious
     - Enable bit per flow. A disabled flow admits nothing, sends idles and
       has its rows freed at a scheduler visit. The interface gives the
       reassignment procedure.
     - ``test=reassign``
   * - T1
     - A master starts a transfer in the first hclk cycles after ``hresetn``
       rises. ``hresetn`` is synchronized in the block, so the slave is still
       in reset at h0 and h1 and drops the transfer with an OKAY.
     - moderate
     - None in the RTL, because AMBA requires ``ahb_hreadyout`` high during
       reset. The first transfer is taken at h2, and the interface and the
       integration notes require the fabric to hold its masters until then.
     - ``test=ahb_reset``
   * - T2
     - Software reads a core register in the first hclk cycles after a core
       reset ends, before the hclk side sees the core running.
     - moderate
     - The access is answered ERROR and not executed later. Every access
       whose address phase comes more than 66 ns after e2 of the release is
       served (doc/interface.rst, Resets). The longest chain is a reset
       released before hclk has seen the release before it: the agent's run
       flag stays high until ``reset_seen`` clears and falls 14 ns after e2,
       hclk issues one more request at 21 ns, the agent refuses it, its
       handshake closes at 51 ns, ``reset_seen`` raises the flag at 59 ns
       and hclk sees it at the edge at 66 ns, where one synchronizer
       resolves the refusal's acknowledge an edge late.
     - ``test=core_reset`` (first access after a core reset in mid-traffic,
       ERROR only until the core is seen running). ``make reset-ack``: a
       second reset of 3 to 8 edges sampled -1 to 9 clk_core edges after e2
       of a long reset's release, e2 at 20 places over an hclk period, STATUS
       read back to back from the first to the fifth hclk edge after e2 of
       the second release (5,100 trials). An ERROR more than 66 ns after that
       e2 fails; on commit 1d9bf9d the latest was 55.79 ns, and the trials
       fail on tests/cases/run_flag_clear_and.patch. No hclk edge meets a
       clk_core edge in the bench, so the chain resolved an edge late is not
       driven.
   * - G1
     - The 1.0 tree script takes every clock gate's pin off the tree and
       reconnects only the divider gates, so a register gate gets no clock.
       Left to the tree builder, gated branches are balanced only coarsely:
       ``clk_core`` skew rises from 48.6 to about 130 ps and the read capture
       crossing to about +130 ps. A single-enable group of 264 to 292 flops
       along the bank column cannot be one gate.
     - serious
     - The tree is built in two steps (flow/cts.tcl, flow/cts_taps.tcl).
       Gates are sized by load and placed at their sinks' centroid, spread
       gates get a buffered subtree, the builder works on the root nets, and
       each gate is then tapped where its sinks meet the ungated register mean
       of its clock. Since release 1.2, pad passes follow the taps: a small
       clock buffer in front of a gate or of a leaf buffer of ungated
       registers, or a move of its pad chain to another net, for the groups
       furthest from the mean, judged by the spread of every ``clk_core``
       register clock pin. One gate drives 8 to 35 flops, and the write row
       and the read capture have ten gates each. On the routed database a
       clock tap pass (flow/eco_clock.tcl) moves or pads any gate or leaf
       whose sinks lie outside a 70 ps window around the ``clk_core`` mean. After the setup
       trim, a slew pass (flow/eco_slew.tcl) splits each register clock net
       over 54 ps at TT: a copy of its gate or leaf buffer, on the same
       inputs, drives the far cluster of its sinks. A hold pass at FF
       (flow/eco_slew_hold.tcl) follows it. Since release 1.3 the clock tap
       pass runs again on that result, in two rounds, with a hold pass at FF
       after it (flow/eco_skew.sh), because the split judges a copy by slew
       alone: on run h8 the copy ``slew_split_0`` clocked its 3 registers
       43.9 ps before the ``clk_core`` mean.
     - Clock report at SS and FF on the tree and final databases, with gated
       sinks counted in the skew, crossing skew per direction and the slew on
       every gated net. It fails when it finds fewer sinks than registers and
       macro clock pins, seen with the fault ``gate_output_cut``. The clock
       report at TT judges every register clock pin against the
       specification's 60 ps; it failed on run g3's final database (79 pins,
       worst 96.3 ps at ``u_wgear/half_parity[2]``), as sign-off did. The
       ``clk_core`` skew at SS failed it on run h1's final database (90.6 ps,
       before the pad passes); on run h6's final database it passed at SS
       (70.4 ps), FF (63.2 ps) and TT (53.2 ps of register clock slew), in
       sign-off run h7. On run h8's it failed at SS (86.1 ps, made by the
       slew split's copy gate); on run h11's, with the clock pass after the
       split, it passed at SS (72.8 ps), FF (55.9 ps) and TT (53.6 ps), in
       sign-off run h12.
   * - G2
     - The 1.0 rule hangs each macro on the net of its nearest register, now
       mostly behind a gate. A calendar RAM behind an ``acc`` gate reads a
       stale word at t0+2, and a rate RAM behind a result gate drops RATE_A
       writes that were answered OKAY.
     - serious
     - Macros hang only on the net that feeds the leaf buffer of the nearest
       ungated register.
     - scripts/check_macro_clocks.tcl in ``make signoff`` (each of the 14
       macro clock pins reaches its root through buffers and divider gates
       only), seen failing with the fault ``macro_behind_gate``. Sign-off's
       gate-level runs of every bench test on the final netlist.
   * - G3
     - With the reset in every gate's enable, groups that are deliberately not
       reset load 0 at a core reset. A STATUS read whose acknowledge is up
       then completes OKAY with data 0, and a refused CAL_A write completes
       OKAY.
     - serious
     - Only a group that has a reset takes it into its gate's enable. The
       agent's command and result words, the write row, queue entries, read
       capture, rate port and ``inc`` sets keep their functional enable.
     - ``make reset-ack`` (tb/fsr_reset_ack_tb.sv) sweeps ``rst_core_n``
       across both accesses in 100 ps steps, 2,000 offsets each, and fails on
       OKAY with a wrong result, seen failing with the fault
       ``agent_result_reset``. ``make random-start`` runs the locked bench
       from random and all-ones starts with the assertions armed.
   * - F1
     - Sign-off's configuration held cell area to 8,790 um2 and synthesized
       cells to 66,024, release 1.1's goals of a gated netlist below the
       ungated one at 48 flows. At 64 flows the gated netlist is expected at
       9,200 to 9,700 um2, so sign-off would fail on a goal that no longer
       measures the gating.
     - serious
     - Both goals are retired in signoff/fsr.toml with the reason beside
       them. The locked cell ceiling and die-area goal hold the size, and
       logic power stays at most 21.0 mW.
     - The goals check of the release run; the plan's size table by unit at
       48, 56 and 64 flows (40,958, 45,910 and 49,766 cells).
   * - F2
     - Release 1.1's worst setup path is qctl's flush decision (``flush_flow``
       selecting ``ccnt`` and ``en_active`` of one flow into ``flush_go`` and
       on into every flow's ``used``), and ``page_act`` through ``en_active``
       is of the same kind. Both grow by a third in load at 64 flows.
     - serious
     - The second flush check reads a registered one-hot flow and the two
       enables registered in the first check cycle, and the counters take the
       flush without the not-empty select, which only the walker start keeps.
       The flush starts in the same cycle as before. Assertions check that
       the registered terms equal the live selections.
     - ``make place-paths`` on the placed database at SS; routed slack of
       both paths in the run record.
   * - F3
     - At 64 flows the bench's accumulator run fails ("flow 3 never reached
       its predicted idle burst with rows queued"): its calendar asks more
       than the ingress delivers, so every FIFO drains. Its reassign run
       takes 189,178 of its 200,000 watchdog cycles.
     - serious
     - The two runs take their offered load and time-out from the flow
       count. Every other run and check is unchanged.
     - The bench at 64 flows, every run passing; the mutant run on the
       64-flow RTL.
   * - F4
     - The plan called 30,100 um2 release 1.0's outline. Release 1.0's die
       is 29,522 um2, and the 64-flow die is larger in both directions.
     - minor
     - Wording corrected. The integration notes give the new rectangle.
     - The floorplan check's outline figures in the run record.
   * - F5
     - The sustained workload uses 20 flows, so no run tests the 64-flow
       operating point with the banks near full and admission refusing
       units.
     - minor
     - A sustained run with all 64 flows active at the line rate, reporting
       throughput, drops and the rows held in each bank.
     - ``test=workload_all``, an extra bench in signoff/fsr.toml (the design's
       bench holds the 12 runs that sign-off allows), with at least 1.5625
       data blocks per cycle and no admitted unit lost: 1.6303 on the RTL,
       235 units refused and counted, 508 of 512 rows held when full. It
       reports the rows of the whole buffer, not of each bank.
   * - H1
     - A core register access caught by a core reset could be answered OKAY
       and executed after the reset. hclk issued requests from a copy of
       ``core_run`` that lags e2 by 2 to 3 hclk cycles and may miss a short
       reset, and the agent refused requests only in the three cycles after
       its reset. A switch request taken in the reset or waiting behind
       another access left a switch pending after it.
     - serious
     - The agent drives its own run flag to hclk. It falls at the reset once
       hclk has seen its last rise and rises only after hclk answers
       ``reset_seen`` with no handshake open, and the agent refuses every
       request until then. hclk answers ERROR as soon as it sees the flag
       low.
     - ``make reset-ack``: a refused CTRL write behind a CAL_B write, a
       CNT_HDR read behind a FLOW read and a switch request taken in the
       reset, resets of 3 to 8 edges at eight hclk phases (472 trials). On
       commit eec600c they fail 108 of 168, 108 of 168 and 120 of 136. All
       pass on commit add183b.
   * - H2
     - A core reset under a raised acknowledge dropped ``ack`` and reloaded
       the result words at the next edge while hclk could still take the old
       acknowledge, so the hclk flops could sample a changing word.
     - serious
     - The reset leaves ``ack`` to the handshake, and an acknowledge raised
       before it falls only with its request. The words load only between a
       request's rise and its acknowledge.
     - Assertion ``result_hold`` in fsr_ahb: the words hold while ``ack``,
       the first stage of its synchronizer or ``ack_hclk`` is high. Added to
       commit eec600c alone, it fires in the reset sweep at 640.8 ns, and it
       holds on commit add183b in every bench.
   * - H3
     - The divider gates open at every clk_core edge while ``rst`` is high, so
       the first forced clk_div2 or clk_div4 edge comes one to three cycles
       after a regular one. The write row and rate port multicycles are then
       untrue, and the rate RAMs and banks could take a write from a port
       that had not settled.
     - serious
     - ``rst`` holds the bank and rate RAM enables low. The constraints give
       the reason of each multicycle at the forced edges.
     - ``make forced-edges`` reports the 12 enables from the reset
       synchronizer in one clk_core period at SS on the final wires, and the
       write row and rate port slack in that period. It fails on release
       1.2's database, where no enable depends on ``rst``, and passes on
       release 1.3's (run h11: worst +190.8 ps, in sign-off runs h12 and
       r4).
