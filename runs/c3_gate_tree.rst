Run c3: clock tree with register gates
======================================

Release 1.1 puts 686 register gates on the clock tree. We built the tree a
dozen ways at the clock tree stage and judged each by the project's clock
report on the tree database (scripts/clock_report.tcl at SS, wires estimated
from placement). Trials t1 to tI ran on a trial netlist taken while the queue
control was still being gated (686 gates, 40,973 cells). The last two rows ran
on the placement of the committed RTL (commit 9bfbbd1), which is the one that
run g1 carried on to routing.

Skew counts gated and ungated sinks together. The offset is the distance of a
gate's sink mean from the ungated register mean of its clock after the taps.

===== ================================================================ ========================= ====== ==========
trial tree                                                             clk_core min / mean / max skew   worst gate
===== ================================================================ ========================= ====== ==========
t1    builder under every gate, its latency balancing on, RVT ICGx2    332.2 / 375.6 / 405.7     73.5   40.0
tD    as t1 with LVT gates sized by fanout, balancing off              185.0 / 324.3 / 412.8     227.7  100.8
tC    LVT gates sized by fanout, balancing on                          334.8 / 359.2 / 384.4     49.6   26.5
tE    tC, macro clusters of 4 within 30 um                             351.3 / 378.2 / 406.2     55.0   26.4
tF    tE, BUFx24 root and BUFx12f/BUFx16f tree                         368.4 / 403.9 / 439.2     70.8   45.9
tG    tC, builder given the root nets only                             246.4 / 278.0 / 348.2     101.8  64.4
tH    tG, balancing off                                                202.3 / 288.7 / 351.7     149.4  85.4
tI    tG, gates sized by sinks and spread, 45 um taps for far gates    249.4 / 280.9 / 356.8     107.4  50.2
g1a   tI, buffered subtree under the 130 gates spread over 40 um       214.5 / 292.4 / 344.1     129.5  80.7
g1    g1a, three tap passes, a move that does not help is taken back   248.2 / 288.3 / 332.0     83.8   31.9
===== ================================================================ ========================= ====== ==========

Two trials with larger macro clusters (16 within 60 um, 32 within 100 um)
ended in hold repair running out of buffers (RSZ-0060) after the taps had
diverged, and have no clock report.

What we learned:

- Left to build under every gate, the builder hangs all gates on a separate
  macro tree and adds two buffer levels below each. It then delays every
  ungated branch to match, with six delay buffers (130 ps) at the root of the
  register tree in trial tC. Insertion stays near 380 ps at best.
- Without its latency balancing the trees are fast but the gated sinks land
  up to 130 ps late, more than any tap within reach can take back.
- Given only the root nets, the builder adds no buffer under a gate. With
  the gates sized by load, insertion falls below 350 ps, and the taps then
  carry the skew. A tap decided from estimated arrivals alone moved many
  gates the wrong way in later passes, so each move is now checked on
  re-estimated wires and taken back where it did not help.

The skew of 83.8 ps on the tree database is over the 80 ps target. It is
judged again on the routed database in run g1, where the wires are extracted.
On run g2's routed database, with extracted wires, the same tree measured
77.1 ps, and the clock tap pass of the ECO brought it to 72.6 ps
(runs/g2_gated_signoff.rst).
