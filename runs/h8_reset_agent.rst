Runs h8 to h10: the AHB agent's run flag and the macro enables at forced divider edges
========================================================================================

Run h8 is ``make final`` at commit add183b from an empty build folder, at 8
threads. Commit add183b changes the RTL of release 1.2 in three places, rows
H1 to H3 of doc/design_review.rst:

- fsr_ahb drives its own run flag (``agent_run``) to hclk and refuses every
  request until hclk has answered ``reset_seen`` after a core reset, so no
  access caught by a reset is executed after it.
- A core reset leaves ``ack`` to the handshake, so the result words never
  load while hclk can still take an acknowledge.
- ``rst`` holds the enables of the ten bank macros and the two rate RAMs low,
  so the clk_div2 and clk_div4 edges that the reset forces take nothing
  through the write row and rate port multicycles.

Every stage of the flow is that of release 1.2. Run h9 is a trial of the tree
stage on run h8's tree database, and run h10 is ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit fc05910 with run h8's
build folder. The commits between add183b and fc05910 change documents, the
reset sweep and scripts outside the stages, so every stage was up to date.

Stages against release 1.2 (run h6)
-----------------------------------

======================================= ======================== =========================
figure                                  run h6 (release 1.2)     run h8
======================================= ======================== =========================
synthesized cells, area                 49,766, 7,430.6 um2      49,887, 7,428.0 um2
placed cells                            49,766                   49,633
tree stage pads, worst offset, spread   62, 23.9 ps, 56.5 ps     18, 33.1 ps, 66.6 ps
tree-stage hold buffers SS / FF         717 / 2,040              730 / 2,179
first detailed route                    0 violations, 38 min     0 violations, 32.5 min
routed clk_core skew at SS              89.0 ps                  95.7 ps
first clock round: moves, prediction    9, 69.9 ps               13, 73.1 ps
after the first round, routed           not recorded             83.9 ps
second clock round: moves, prediction   not recorded             3, 73.2 ps
after the second round, routed          69.5 ps                  78.5 ps
ECO hold endpoints within 10 ps         324 in 131 groups        533 in 185 groups
ECO hold buffers (database)             305                      530
worst TT clock slew before the split    59.3 ps, 1 split         65.7 ps, 2 splits
hold buffers after the split            17                       42
======================================= ======================== =========================

The tree stage ended 10 ps wider than in run h6. Four of its nine pad passes
widened the ``clk_core`` register spread to 109 to 112 ps and were undone
whole, each time with ``clkbuf_leaf_65_clk_core_regs`` 74 ps from the mean,
and the batch halved after each, so the passes stopped with 18 pads. The
routed clock pass then had 95.7 ps to work from and left 78.5 ps, against
the specification's 80 ps.

Run h9 tried the tree stage once more on run h8's tree database with two
changes to the undo rule of flow/cts_taps.tcl, judged by the spread on
placement wires:

=============================================================== ================ ======
pad pass undo rule                                              spread at SS     pads
=============================================================== ================ ======
release 1.2: a widening pass undone whole, next pass half size  66.6 ps          18
the group left worst kept out of later passes                   66.6 ps          18
changes taken back one at a time until the spread recovers,     67.6 ps          57
the change that restores it kept out of later passes
=============================================================== ================ ======

The second rule found the change behind the widening
(``clkbuf_leaf_71_clk_core_regs`` moved onto ``clknet_leaf_138_clk_core``,
which carries ``clkbuf_leaf_65``'s chain), and all ten passes ran, but the
spread stayed at 67.6 ps. Neither rule was kept, and run h8 went on with the
tree stage of release 1.2.

Every ECO detailed route finished with 0 violations. The ECO hold route
stopped once on a new pin without access (DRT-1231 at
``u_wgear/q_word[347]`` D) and passed on its second attempt. The ECO hold
pass added more buffers than in run h6 (530 against 305). 151 of its 533
endpoints are the write row into the banks, launched by the four write lane
gates and captured by the clk_div2 gate, which is tapped early on
``clknet_2_3_0_clk_core``.

Forced divider edges
--------------------

``make forced-edges`` on run h8's final database (SS, final wires)::

  rst to u_buffer/u_bank0_data0/u_ram/ce_in       slack    311.2 ps
  ...
  rst to u_sched/u_rate_a/u_ram/ce_in             slack    192.8 ps
  rst to u_sched/u_rate_b/u_ram/ce_in             slack    200.3 ps
  write row in one clk_core period   slack    478.1 ps at u_buffer/u_bank1_data2/u_ram/wd_in[54] (not taken, enables low)
  rate port in one clk_core period   slack    477.4 ps at u_sched/u_rate_a/u_ram/wd_in[27] (not taken, enables low)
  FORCED EDGES PASS 12 macro enables held low at the forced edges, worst slack 192.8 ps

On release 1.2's final database (run h6) the same script prints "no timed
path from the reset synchronizer" at all 12 enables and FORCED EDGES FAIL.
In this layout the write row and rate port paths also meet one clk_core
period at SS, so the held enables are the guard that does not depend on
placement.

Reset sweep
-----------

``make reset-ack`` on commit add183b's RTL (and on every later commit of this
series) passes: the refused CTRL write behind a CAL_B write is answered
ERROR in 168 of 168 trials, the CNT_HDR read behind a FLOW read in 168 of
168, the switch request taken in the reset in 136 of 136, and no switch is
pending after any reset. On commit eec600c the same trials fail 108, 108 and
120 times. The assertion ``result_hold``, added alone to commit eec600c's
RTL, fires at 640.8 ns of the sweep.

Sign-off (run h10)
------------------

A first attempt at the whole sign-off on commit b301337 was stopped in its
``faults`` check: the reset sweep of that commit took 1,506 s to build under
Verilator, because a loop of 40 served-again trials with constant bounds was
unrolled, and the fault run's build was heading for the script's 1,800 s
limit. Commit fc05910 folds those trials into the loop of the short resets
(69 s), and run h10 is the whole sign-off on that commit.

Its verdict::

  SIGNOFF FAIL fsr (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record
  ERROR faults       13 of 14 items passed, 936 s
          error gate_output_cut: the command fails without the fault: CLOCK REPORT FAIL (SS): 1 item(s)

Every other group passed, among them slack (36), clocks (16), crossings,
power, ir, drc, lvs, gatesim, equiv, mutants and goals (7 of 7). Sign-off's
figures: setup +5.0 ps, hold +7.9 ps, power 55.80 mW, logic power 18.05 mW,
cell area 9,027 um2, die 29,878 um2, 49,887 synthesized cells. The record
check wrote runs/signoff.csv in the checkout, and that file was not
committed, since the run is not a release.

The project's clock report on the final database at SS::

  clock      sinks  gated     min    mean     max   limit    skew   limit
  clk_core   12691  11373   241.6   285.7   327.7   350.0    86.1    80.0
  FAILED  clk_core skew 86.1 ps is over 80.0 ps
  1238 gates clock 11470 sinks, sink mean furthest from its domain mean by -43.9 ps at slew_split_0

Cause. After the routed clock pass the report read 78.5 ps (min 248.9 ps)
on the same database chain. The slew pass split
``u_refill/g_flow[17].gclk_inc_a`` (54.8 ps at TT) and gave 3 of its 9 sinks
to a copy of the gate, ``slew_split_0``, with the same clock net. The lighter
copy and its short net bring those sinks 43.9 ps before the mean, and the
earliest ``clk_core`` pin moves to 241.6 ps. The slew pass judges a split by
slew alone and no clock pass follows it. In run h6 its one split kept the
skew (70.4 ps). The fix is a scripted ECO on the final database that pads or
re-taps the copy to the mean, or a slew pass that checks the register clock
spread; neither was run. Both misses stand in signoff/pending.

The clock report at FF and TT, run by hand on the same database because
``make clock-report`` stops at the failing SS corner, passes: ``clk_core``
skew 66.9 ps at FF, worst register clock slew 53.6 ps at TT.
Of the scripts that ``make signoff`` runs after the sign-off, these lines
were printed before this record was written: CLOCK REPORT FAIL (SS), SCAN
PASS, FOUR STATE PASS (0 unknown samples), MACRO CLOCKS PASS 14 of 14,
FORCED EDGES PASS (worst +192.8 ps), GATED SHARE PASS 97.9% (11,474 of
11,716). The reset sweep, random starts, floorplan and flavour checks were
still running.

Run h11 (runs/h11_eco_skew.rst) adds a clock pass after the slew split, and
its sign-off (run h12) passes.
