Run h1: release 1.2 at 64 flows, from synthesis to the final database
======================================================================

Run h1 is ``make final`` from an empty build folder at commit c3bd6c8
(``NUM_FLOWS`` = 64), built at 8 threads on this machine, and run h2 is a
second clean build of the same commit beside it for repeatability. Two
earlier builds of commit 1704e06 (before the scan chains kept each gate's
flops together) were stopped in detailed routing once their tree-stage hold
repair had been read; they are the "ungrouped" column below. Run h1 reached
the final database; its sign-off is run h3 below.

Size and outline
----------------

Synthesis gives 49,766 cells and 7,430.6 um2 (45,910 and 6,775.8 at 56 flows,
40,958 and 6,109.5 in release 1.1 at 48), by unit in doc/plan.rst. The
floorplan measures 7,968 um2 of cells after the scan swap, so 52% over cells
and macros gives a core of 118.908 x 238.140 um and a die of 123.228 x
242.460 um (29,878 um2, under the 30,100 um2 ceiling). Placement holds 49,461
cells at 54% (SLVT 1.3%).

::

  cell area 7968 um2, macro area 6719 um2, core 118.908 x 238.140 um
  die 123.228 x 242.460 um, 29878 um2
  west   140 pins on M4 from 2.988 to 239.436 um, pitch 1.701 um
  east   143 pins on M4 from 2.988 to 239.484 um, pitch 1.665 um
  north   96 pins on M5 from 2.796 to 120.444 um, pitch 1.238 um
  south   19 pins on M5 from 5.292 to 117.948 um, pitch 6.259 um

Placed timing
-------------

``make place-paths`` on the placed database, SS, ideal clocks, with OCV and
uncertainty from the SDC. clk_core has 0.0 ps of worst slack and no failing
endpoint, so placement was within 5% of the period and the build went on.

::

  into qctl used                     0.1 ps  u_buffer/write_ok -> u_qctl/used[171]
  into qctl head                   106.5 ps  u_clkgen/u_reset_sync/q -> u_qctl/head[113]
  into qctl ccnt                    52.6 ps  u_buffer/write_ok -> u_qctl/ccnt[87]
  from flush_flow                   68.1 ps  u_qctl/flush_flow[0] -> u_qctl/walk_left[0]
  from flush_pick                  292.9 ps  u_qctl/flush_pick[31] -> u_qctl/used[127]
  through page_act                  29.6 ps  u_refill/page_act -> u_qctl/used[223]
  into port_last                     0.0 ps  u_refill/s2_valid -> u_qctl/port_last[4]
  into refill gate enables         194.1 ps  u_clkgen/u_reset_sync/q -> u_refill/g_flow[30].u_icg_acc
  into refill acc                  190.7 ps  u_clkgen/u_reset_sync/q -> u_refill/acc[349]
  into qctl fill_snap              106.2 ps  u_sched/visit[2] -> u_qctl/fill_snap[3]
  into qctl adm_ok                   1.6 ps  u_unpack/out_data[1] -> u_qctl/adm_ok
  into qctl counter gates          124.7 ps  u_clkgen/u_reset_sync/q -> u_qctl/g_count[0].u_icg_count

The flush decision no longer limits: from the registered one-hot flow into
``used`` there are 292.9 ps, and the worst ``used`` path is now the commit
(``write_ok`` through ``commit_hit``), as in release 1.0. ``page_act`` into
the counters has 29.6 ps. The worst paths at placement are the commit, the
admission decision and release 1.0's order-list port path (``s2_valid`` into
``port_last``), all at 0 to 2 ps, which the repairs after the tree take up.

Clock slew in the tree stage
----------------------------

flow/cts_split.tcl sizes and centres each of the 870 register gates, estimates
its sinks' slew at TT on placement wires with the gate's clock pin ideal, and
splits a gate over 42 ps, or one whose sinks spread over 40 um, in two. Three
rounds left 1,236 gates (366 copies, 304 of them in the refill, whose per-flow
``acc`` and ``inc`` registers are spread far by placement) with a worst
estimate of 41.8 ps, and no gate is left to a buffered subtree.

::

  round 1: worst gated sink slew 188.5 ps at TT, 248 gates over 42 ps or 40 um
  round 2: worst gated sink slew 50.6 ps at TT, 118 gates over 42 ps or 40 um
  round 3: worst gated sink slew 41.8 ps at TT, 0 gates over 42 ps or 40 um

Hold buffers by pass
--------------------

Each hold pass now writes its endpoints within 10 ps grouped by the clock
branch of the capture and the launch (``*_groups.txt``). On the 64-flow tree
with chains ordered flop by flop, 4,806 endpoints at FF were within 10 ps,
and 3,521 of them were scan inputs captured behind a register gate: a chain
stitched by location steps from one gate's sinks to another's or to an
ungated leaf at nearly every flop. flow/scan_chains.tcl now keeps the flops of
each gate together at the gate's centroid in the sweep, so that most shift
paths launch and capture on one gated net.

======================================= ============ ============== ==========
pass                                    1.1 (48)     1.2, ungrouped 1.2 (h1)
======================================= ============ ============== ==========
tree stage, hold at SS, 20 ps margin    1,953        1,835          882
tree stage, hold at FF, 10 ps margin    6,634        5,918          2,248
ECO hold pass at FF                     1,033        not built      666
ECO hold pass after the slew split      353          not built      69
======================================= ============ ============== ==========

Release 1.1's tree-stage counts come from a rebuild of its commit 5cb10af
through the tree stage on this machine; its ECO counts are run g4's. The
endpoints of the tree stage's FF pass in h1 (1,625 in all) are captured by
the divider gates' sinks (480, mostly bank macro inputs, which need about 50
ps of hold), refill gates (347), ungated registers (302), write gearbox gates
(234) and qctl gates (170). The ECO pass's 592 endpoints are mostly captured
behind write gearbox gates (320): the word and half-row gates of
``u_wgear`` sit at the late end of the tree (305 to 328 ps against a mean of
274 ps on the routed database), while their data come from ungated registers.
Their taps were not changed in the tree stage, so these buffers remain.

Clock skew
----------

Before the routed tap pass, clk_core's sinks spread from 232.3 to 328.2 ps
(95.9 ps) on the routed database. The late end is the write gearbox's word
and half-row gates and two write-lane gates of the buffer; the early end is
copied word gates of the write gearbox tapped on a trunk net. The pass moved
13 gates and leaves to a predicted 73.3 ps. The skew on the final database was not measured, because the build stopped before it.

Repeatability
-------------

Runs h1 and h2 are identical, byte for byte, in synth.v, floorplan.odb,
pdn.odb, place.odb, cts_split.odb, cts_tree.odb, cts_slow.odb and cts.odb.
Placement no longer runs ``optimize_mirroring``, which release 1.1's two
builds (run g3) left different in one cell: the placer keeps its net boxes
in a map keyed by object address and breaks ties between equal
half-perimeters in that order. Run h2 was stopped in detailed routing,
because two detailed routes at once need about 46 GB of the machine's 47,
so routing and the ECO stages were not compared between two builds.

ECO passes
----------

The routed tap pass (eco_clock) moved 13 gates and leaves. The setup pass
took clk_core at SS from -7.4 ps (5 endpoints) to +5.4 ps with 85 buffers and
5 resized cells. The hold pass at FF added 666 hold buffers; its detailed
route stopped three times on pins without access (DRT-1231) and finished
clean on the fourth attempt. The setup trim resized 4 cells, from +0.3 ps to
+8.4 ps estimated at SS. These are the ECO's own estimates on the extracted
wires of each step.

The slew pass read the trimmed, routed database at TT:

::

  before the split: worst register clock slew at TT 57.3 ps, 0 of 12895 pins over 60 ps
  split u_refill/g_flow\[16\].gclk_inc_b_split43   57.3 ps  ICGx4: 6 sinks stay, 5 to slew_split_0
  split u_refill/g_flow\[55\].gclk_inc_b           54.3 ps  ICGx3: 7 sinks stay, 3 to slew_split_1
  split clknet_2_0__leaf_clk_div4_regs             55.9 ps  BUFx16f: 7 sinks stay, 6 to slew_split_2

The tree stage therefore met the specification's 60 ps at TT on routed
wires; the pass, whose target is 54 ps, still split three nets, against 19
in release 1.1. The hold pass after it added 69 buffers (353 in release
1.1) for 90 endpoints within 10 ps at FF, 77 of them behind write gearbox
word and half-row gates.

Sign-off (run h3)
-----------------

``make signoff SIGNOFF_ARGS=--record``, whole, on a clean checkout of commit
8352bbc beside the locked limits, on h1's build:

::

  ERROR faults       13 of 14 items passed
          error gate_output_cut: the command fails without the fault: CLOCK REPORT FAIL (SS)
  SIGNOFF FAIL fsr (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record
  figures: synth_cells=49766 die_area_um2=29878 cell_area_um2=9083.1 power_mw=55.643
           setup_slack_ns=0.008266 hold_slack_ns=0.002859 logic_power_mw=17.885

The project's clock report on the final database, at SS::

  clk_core   12689  11373   228.2   275.6   318.8   350.0    90.6    80.0
  FAILED  clk_core skew 90.6 ps is over 80.0 ps
  1238 gates clock 11470 sinks, sink mean furthest from its domain mean by -46.5 ps
  at u_wgear/g_entry[2].g_word[3].u_icg_word/u_cell_split231
  clk_core > clk_div2  worst -57.3 ps;  clk_div4 > clk_core  worst 57.2 ps

Sign-off's own ``clocks`` group passed (16 items); the specification's 80 ps
of skew within the domain is missed by the project's report, and the fault
check fails on it. runs/signoff.csv is this run's. The scripts after the
sign-off run did not finish before the session ended.

Not done
--------

- clk_core skew (90.6 ps) is not fixed, so there is no release run and no
  ``make handoff``.
- Power, IR drop, insertion, crossing skew and slack by mode and corner at
  64 flows are not measured.
- The 64-flow sustained run reports rows held in the whole buffer, not per
  bank.
