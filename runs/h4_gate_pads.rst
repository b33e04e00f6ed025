Runs h4 and h5: gate and leaf pads in the tree stage
=====================================================

Run h1 (commit c3bd6c8) built release 1.2 to the final database, and sign-off
(run h3) failed only because the project's clock report read ``clk_core`` skew
at SS of 90.6 ps against the specification's 80 ps. Run h4 is a series of
trials of the tree stage's last step (flow/cts_taps.tcl) on run h1's own
tree database (``cts_tree.odb``, commit c3bd6c8), one change at a time, each
judged by ``scripts/clock_report.tcl`` with wires estimated from placement
(``CLOCK_SPEF=placement``). Run h5 is the build of commit 728e74a from that
same tree database on.

Cause read from run h1
----------------------

- The clock report on h1's tree-stage database (``cts.odb``, wires estimated)
  already reads 101.4 ps of ``clk_core`` skew at SS (243.9 / 287.0 /
  345.3 ps), the routed database 95.9 ps, the final one 90.6 ps. The routed
  offsets of the 1,229 ``clk_core`` gates follow the estimated ones to
  +1.8 ps on average (standard deviation 7.5 ps, -13.2 to +19.8 ps), so the
  skew is made in the tree stage, not in routing.
- The routed clock tap pass of run h1 (flow/eco_clock.tcl) predicted 73.3 ps
  after 13 moves and got 91.1 ps on its own database; the later ECO passes
  left it at 90.4 to 90.8 ps. Gates it moved to fifth-level nets of the tree
  came 14 to 32 ps later than predicted.
- After the three tap passes, the worst gate's sinks are 56.9 ps from their
  root's mean (estimate). On h1's routed database the early end of the
  domain is the builder's own leaves of ungated registers (``clkbuf_leaf_51``,
  ``_77``, ``_80``, ``_98`` of ``clk_core_regs``, 37 to 41 ps before the
  mean) and copied write gearbox word gates; the late end is write gearbox
  word gates, write-lane gates of the buffer and qctl ``count`` gates.
- The tap passes predict a move from the new net's driver, but the far pins of
  the long upper nets arrive up to 30 ps after their driver with slews up to
  110 ps. In the trial database of commit 69e9242 the taps had hung up to
  15 pins on a fifth-level net (``clknet_5_17__leaf_clk_core``), whose pins
  then saw 153 ps slews; the write gearbox word gate there
  (``u_wgear/g_entry[3].g_word[4]``) took its edge at 272 ps, 65 ps after the
  net's driver, and its own delay to its sinks was 56 ps instead of about 45.

Trials (run h4)
---------------

Each line is one version of the pad passes that follow the three tap passes;
the worst offset is the stage's own figure (largest distance of a gate's
sinks, later also of a leaf's registers, from their root's mean), the skew
is the clock report's at SS on the stage's database.

======================================================== ============= ============ =====
version                                                  worst offset  skew at SS   pads
======================================================== ============= ============ =====
taps only (run h1's ``cts.odb``)                         56.9          101.4        0
pads for every gate over 6 ps, moves from the driver     85.9          not read     32
worst 40 first, one move a net a pass, pass undone       49.4          not read     23
moves from the nearest pin, gate pins under 60 ps slew   27.0          72.3         36
pad moves to pins under 100 ps (commit 69e9242)          27.7          69.0         37
tap passes held to 3 moved gates a net (not kept)        50.3          not read     2
leaf buffers padded as well                              26.3          63.1         36
judged by a spread with the divided registers (not kept) 29.1          56.7         59
passes judged by the register spread (commit 728e74a)    23.9          59.7         62
======================================================== ============= ============ =====

The commit 728e74a version reads 248.7 / 287.5 / 308.4 ps at SS (59.7 ps)
and 147.9 / 170.9 / 202.4 ps at FF (54.5 ps), with crossing skew at most
42.3 ps at SS, on placement wires. A pad adds 21 to 42 ps at its gate's clock
pin, measured on three gates for each of six buffers; over 12 pads the sinks
moved on average 4.9 ps less than the pad's nominal delay, because the gate
then sees a sharper edge. The version judged by a spread that also counted
the registers behind the divider gates, which are tapped only after the pads,
read a spread of 204 ps from them and was corrected. Holding the
tap passes to three moved gates a net left 204 groups over 12 ps, because the
gates that need early taps sit in a few places (write gearbox, buffer write
lanes) and then have no net within reach; it was not kept.

Build (run h5)
--------------

Commit 728e74a, build started from run h1's tree database (synthesis to
``cts_tree.odb`` are unchanged and identical to run h1's), eight threads.

- Pad passes: worst offset 23.9 ps, 190 groups still over 12 ps, 62 pads,
  spread of the ``clk_core`` register clock pins in the stage (OCV derates in)
  from 99.1 to 56.5 ps, the same figures as the trial at four threads.
- Hold buffers of the tree stage: 717 at SS (run h1: 882) and 2,040 at FF
  (run h1: 2,248).
- A second build of the same commit from the same tree database, also at
  eight threads, wrote a ``cts_slow.odb`` and a ``cts.odb`` identical byte
  for byte to run h5's. It stopped there, because two detailed routes at once
  need about 46 of the machine's 47 GB.
- Global route: ``clk_core`` setup -6.4 ps (TNS -11.6 ps) at SS, hold 0
  (run h1: -5.4 ps, TNS -10.9 ps).

- Detailed route: 0 violations. The routed clock pass (flow/eco_clock.tcl,
  wires extracted, no OCV derates) read ``clk_core`` at SS 237.3 / 274.5 /
  326.3 ps, 89.0 ps of skew, against 59.7 ps in the tree stage's estimate.
  The late end is seven leaf buffers of ungated registers on one fourth-level
  net, ``clknet_4_3_0_clk_core_regs``: its driver stands at (53, 83) um and
  those leaves 43 to 71 um from it (Manhattan) at x = 10 to 32 um, y = 97 to
  126 um. Routed, they take their edge 50 to 55 ps after the driver with 164
  to 179 ps slews; the estimate had about 20 ps and 79 to 84 ps. The two near leaves on the same net
  take theirs after 5 ps.
- First clock pass (commit 728e74a, one round): nine moves, the seven leaves
  to other nets, predicted 70.0 ps. Its routed result read 207.6 / 275.2 /
  308.1 ps, 100.4 ps: the late end was gone, but one leaf
  (``clkbuf_leaf_14_clk_core_regs``), moved off a pin with a 169 ps slew, came
  31 ps earlier than predicted, because its own buffer was faster on the
  sharper edge. Its ECO detailed route stopped twice on pins without access
  (DRT-1231) on nets it had not touched. The build was stopped there.
- Commit 23e57aa: the clock pass counts the slew it gains (0.25 ps a ps) and
  runs twice, the second time on the first round's routed database. The build
  went on from the routed database with it. First round: the same nine
  groups moved (the seven leaves, the write-lane gate ``g_write_lane[2]``
  and an early leaf), predicted 69.9 ps; its ECO route stopped twice on the
  same two pins as before (``u_refill/acc[374]/D``, ``u_qctl/order[3327]/SE``,
  DRT-1231) and passed on the third attempt. Second round, on the routed and
  extracted result: 238.6 / 274.6 / 308.0 ps, one leaf 1 ps before the
  window, no change. The clock report on that database (extracted wires, no
  OCV derates):

  ======== ============================= ====== ========================
  corner   clk_core min / mean / max     skew   worst crossing skew
  ======== ============================= ====== ========================
  SS       238.6 / 274.6 / 308.0         69.5   55.6 (clk_div4 > clk_core)
  FF       138.5 / 165.1 / 200.9         62.4   42.3 (clk_div4 > clk_core)
  ======== ============================= ====== ========================

  ``CLOCK REPORT PASS`` at SS and at FF. The ECO passes for setup, hold, the
  trim and the slew split follow; in run h1 they moved ``clk_core`` skew by
  less than 1 ps.
- Setup pass at SS: ``clk_core`` setup -20.5 ps (TNS -57.0 ps, 8 endpoints)
  before, +8.0 ps predicted after; repair_design added 89 cells and resized 3,
  repair_timing resized 19 (run h1: -7.4 ps, 85 cells). Its route stopped once
  more on ``u_qctl/order[3327]/SE`` and passed on the second attempt.
- Hold pass at FF: ``clk_core`` hold -17.6 ps (TNS -36.7 ps, 8 endpoints) and
  ``clk_div2`` -3.2 ps (6 endpoints) before; 322 endpoints within the 10 ps
  margin in 129 clock-branch groups, and 306 hold buffers added (run h1:
  -62.7 ps, 190 failing endpoints, 592 endpoints within the margin, 666
  buffers; release 1.1: 1,033). The largest group is 44 endpoints between
  ungated registers. Write gearbox gates capture 71 of the 322 endpoints, in
  30 groups of at most 9 (run h1: 320 of 592). Its route
  stopped once more on ``u_qctl/order[3327]/SE`` and finished with 0
  violations on the second attempt.
- Setup trim at SS: ``clk_core`` setup +2.8 ps after the hold pass, two cells
  resized to SLVT. Its route stopped on the same pin again and finished with
  0 violations on the second attempt.
- Slew pass at TT: worst register clock slew 59.3 ps before it, 0 of 12,895
  pins over 60 ps; it split one net over its 54 ps target
  (``u_refill/g_flow[16]`` ``inc_b`` copy, 5 of 11 sinks to ``slew_split_0``).
  The hold pass after it added 17 buffers (run h1: 69). The slew-hold route,
  the final database, the views and sign-off of run h5 had not finished when
  the session ended.

