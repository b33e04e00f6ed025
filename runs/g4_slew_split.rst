Run g4: clock slew split below the register gates, whole sign-off PASS
======================================================================

Run g4 builds on run g3's database after the setup trim (commit f18232d's
flow, unchanged through ``eco_trim.odb``) with two new stages of commit
a796463: the clock slew pass (flow/eco_slew.sh, flow/eco_slew.tcl) and the
hold pass after it (flow/eco_slew_hold.sh, flow/eco_slew_hold.tcl), then the
final stage and views. ``make signoff SIGNOFF_ARGS=--record`` then ran
whole on a clean checkout of commit 2eb092f with the locked limits beside
it. The stages up to ``eco_trim.odb`` were found up to date by the content
of their inputs. All OpenROAD sessions ran at 8 threads.

Verdict
-------

The check lines and the verdict of that run (notes left out)::

  signoff 1.6d: fsr (block, asap7); logs in /var/cache/fsr-b11/signoff/fsr
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  parasitics   3 of 3 items passed, 126 s
  PASS  equiv        6 of 6 items passed, 127 s
  PASS  electrical   13 of 13 items passed, 128 s
  PASS  placement    4 of 4 items passed, 128 s
  PASS  slack        36 of 36 items passed, 137 s
  PASS  corners      11 of 11 items passed, 140 s
  PASS  crossings    5 of 5 items passed, 145 s
  PASS  bench        16 of 16 items passed, 147 s
  PASS  grid         7 of 7 items passed, 149 s
  PASS  frozen       4 of 4 items passed, 177 s
  PASS  coverage     3 of 3 items passed, 185 s
  PASS  lvs          7 of 7 items passed, 257 s
  PASS  rtl          6 of 6 items passed, 308 s
  PASS  macros       15 of 15 items passed, 310 s
  PASS  clocks       16 of 16 items passed, 345 s
  PASS  exceptions   3 of 3 items passed, 345 s
  PASS  constrained  19 of 19 items passed, 345 s
  PASS  sdc          21 of 21 items passed, 345 s
  PASS  power        4 of 4 items passed, 414 s
  PASS  routing      5 of 5 items passed, 480 s
  PASS  ir           2 of 2 items passed, 528 s
  PASS  gatesim      24 of 24 items passed, 530 s
  PASS  drc          3 of 3 items passed, 534 s
  PASS  mutants      2 of 2 items passed, 589 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       14 of 14 items passed, 462 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_data_blocks_per_cycle=1.7271 bench_latency_cycles=11 synth_cells=40958 die_area_um2=27044 core_area_um2=25560 cell_area_um2=8011.8 wire_length_um=3.6325e+05 power_mw=51.846 period_ns=1 setup_slack_ns=0.004177 hold_slack_ns=0.003911 timed_endpoints=45944 exceptions=27 excepted_endpoints=5564 max_delays_ns=16 multicycles=10 core_aspect=2.0029 logic_power_mw=14.085
  SIGNOFF PASS fsr: 30 passed; not applicable: antenna, rebuilt, levels, record

The scripts passed in the same run: CLOCK REPORT PASS at SS, FF and TT, SCAN
PASS, FOUR STATE PASS, MACRO CLOCKS PASS 14 of 14, GATED SHARE PASS 98.5%
(9,378 of 9,524), RESET ACK PASS, RANDOM START PASS 48 of 48, the floorplan
and scan check, SLVT 1.4% of 52,243 cells. runs/signoff.csv is this run's.
Mutants left ``res_va`` stuck at 1 as the one survivor, as in run g3.

The miss and its cause
----------------------

Run g3 failed sign-off on clock slew at TT: 96.3 ps at
``u_wgear/half_parity[2]``, 79 of 10,638 register clock pins over the
specification's 60 ps. The same figure came out of a session of the
project's own at TT on g3's final database with sign-off's TT parasitics:
79 pins on 7 nets, all in ``u_wgear``:

- five ICGx5 word gates of the write queue, each driving 32 flops over 12 to
  17 um (62.3 to 74.8 ps);
- the leaf buffer of the ``g_half[0]`` subtree, a BUFx16f 40 to 60 um from
  its 12 sinks (73.7 ps);
- a leaf BUFx12f of the ``g_half[1]`` subtree whose 8 sinks spread over
  100 um, two of them at the far end (96.3 ps).

The gates were sized in the clock tree stage by load at SS on estimated
wires, and the tree builder's leaves of the spread half-row subtrees took
clusters that the wires later stretched. The project's clock report judged
gated nets only against the Liberty limit (320 ps), so the miss was first
seen at sign-off. 589 pins on 44 nets stood over 50 ps.

The clock report at TT
----------------------

scripts/clock_report.tcl now has a TT session (``CLOCK_CORNER=TT``, run by
``make clock-report``) that reads the kit's typical views and judges every
register clock pin against 60 ps. On run g3's final database it failed as
sign-off did::

  10652 register clock pins, worst slew 96.3 ps at u_wgear/half_parity[2]$_DFF_P_/CLK, limit 60.0 ps
  FAILED  79 register clock pins over 60.0 ps at TT, worst 96.3 ps at u_wgear/half_parity[2]$_DFF_P_/CLK
  CLOCK REPORT FAIL (TT): 1 item(s)

(The script counts the 14 macro clock pins too: 10,652 against sign-off's
10,638.) On run g4's final database it passed with 53.5 ps at
``u_wgear/q_word[692]``.

The slew pass
-------------

The pass times ``eco_trim.odb`` at TT on its extracted wires and splits each
register clock net with a pin over 54 ps: its sinks part in two clusters by
k-means, the cluster nearer the driver stays, and a copy of the driver (the
same gate with the same CLK, ENA and SE nets, or the same buffer on the same
input net) drives the other from its centroid. A driver more than 15 um from
its own cluster moves to it. The target lies 6 ps under the limit for the
wires that the route changes. Its report (build/pd/reports/eco_slew_cells.txt)::

  before the split: worst register clock slew at TT 96.3 ps, 79 of 10652 pins over 60 ps
  split u_refill/g_flow\[8\].gclk_acc                                 55.7 ps  ICGx4_ASAP7_75t_L: 10 sinks stay, 6 to slew_split_0
  split u_refill/g_flow\[9\].gclk_acc                                 57.2 ps  ICGx4_ASAP7_75t_L: 10 sinks stay, 6 to slew_split_1
  split u_refill/g_flow\[14\].gclk_acc                                54.3 ps  ICGx4_ASAP7_75t_L: 8 sinks stay, 8 to slew_split_2
  split u_refill/g_flow\[30\].gclk_acc                                54.9 ps  ICGx4_ASAP7_75t_L: 9 sinks stay, 7 to slew_split_3
  split u_refill/g_flow\[31\].gclk_acc                                55.0 ps  ICGx4_ASAP7_75t_L: 9 sinks stay, 7 to slew_split_4
  split u_refill/g_flow\[44\].gclk_acc                                55.4 ps  ICGx4_ASAP7_75t_L: 8 sinks stay, 8 to slew_split_5
  split clknet_2_2_0_clk_div4_regs                                    55.2 ps  BUFx12f_ASAP7_75t_L: 8 sinks stay, 1 to slew_split_6
  split clknet_2_3__leaf_u_wgear\/g_half\[0\].gclk_half               73.7 ps  BUFx16f_ASAP7_75t_L: 3 sinks stay, 9 to slew_split_7, driver moved 45.6 um to its cluster
  split clknet_2_3_0_u_wgear\/g_half\[1\].gclk_half                   96.3 ps  BUFx12f_ASAP7_75t_L: 6 sinks stay, 2 to slew_split_8
  split u_wgear/g_entry\[3\].g_word\[7\].gclk_word                    62.7 ps  ICGx5_ASAP7_75t_L: 13 sinks stay, 19 to slew_split_9
  split u_wgear/g_entry\[0\].g_word\[4\].gclk_word                    58.3 ps  ICGx5_ASAP7_75t_L: 23 sinks stay, 9 to slew_split_10
  split u_wgear/g_entry\[0\].g_word\[5\].gclk_word                    70.8 ps  ICGx5_ASAP7_75t_L: 19 sinks stay, 13 to slew_split_11
  split u_wgear/g_entry\[1\].g_word\[3\].gclk_word                    57.2 ps  ICGx5_ASAP7_75t_L: 13 sinks stay, 19 to slew_split_12
  split u_wgear/g_entry\[1\].g_word\[5\].gclk_word                    62.3 ps  ICGx5_ASAP7_75t_L: 19 sinks stay, 13 to slew_split_13
  split u_wgear/g_entry\[2\].g_word\[1\].gclk_word                    69.5 ps  ICGx5_ASAP7_75t_L: 19 sinks stay, 13 to slew_split_14
  split u_wgear/g_entry\[0\].g_word\[2\].gclk_word                    54.1 ps  ICGx5_ASAP7_75t_L: 17 sinks stay, 15 to slew_split_15
  split u_wgear/g_entry\[3\].g_word\[1\].gclk_word                    54.9 ps  ICGx5_ASAP7_75t_L: 17 sinks stay, 15 to slew_split_16
  split u_wgear/g_entry\[3\].g_word\[2\].gclk_word                    74.8 ps  ICGx5_ASAP7_75t_L: 14 sinks stay, 18 to slew_split_17
  split u_wgear/g_entry\[3\].g_word\[6\].gclk_word                    54.9 ps  ICGx5_ASAP7_75t_L: 18 sinks stay, 14 to slew_split_18
  nets split 19, drivers copied 19, drivers moved 1
  cells moved by legalization 0
  nets routed again 69 (wires destroyed on 50)

Legalization moved the new cells at most 4.8 um. The detailed route of the
69 nets finished in its first attempt with no violation. On the extracted
wires of ``eco_slew.odb`` the worst register clock slew at TT was 53.5 ps,
setup at SS went from +1.5 to +4.0 ps, and clk_core hold at FF from +2.6 to
-7.1 ps at 65 endpoints (60 ``u_wgear/q_word``, 4 ``u_buffer/write_word``,
1 ``u_refill/acc``), all captured behind gates whose parent clock net now
carries a copied gate's pin and wire, so that their sinks are clocked later.
Shift hold at FF stayed met (+6.7 ps).

The hold pass after the split
-----------------------------

flow/eco_slew_hold.tcl repairs hold at FF on those extracted wires, as the
earlier hold pass does, with 10 ps of margin::

  repair_timing -hold at FF after the slew split: cells added 353, resized 0, removed 0
    added   name hold*                                  353
    added   BUFx2_ASAP7_75t_R                           353
  cells moved by legalization 0
  nets routed again 695 (wires destroyed on 0)

The first detailed route stopped on a pin without access
(``u_wgear/q_word[440]/D``, DRT-1231); flow/eco_route.sh cleared that net
and the second attempt routed with no violation.

Figures of the final database
-----------------------------

Slack from sign-off's ``slack`` check, in ps, TNS 0 everywhere:

============ ========= =========
mode, corner setup WNS hold WNS
============ ========= =========
func SS      +4.2      +22.1
func TT      +146.8    +16.7
func FF      +185.3    +3.9
shift SS     +5,833    +22.1
shift TT     +6,064    +16.7
shift FF     +6,185    +3.9
============ ========= =========

Clocks (scripts/clock_report.tcl on the final database, ps, min / mean /
max, skew): at SS clk_core 230.9 / 267.9 / 305.1, 74.2; clk_div2 247.8 /
258.6 / 263.6, 15.8; clk_div4 239.7 / 249.0 / 268.2, 28.4; hclk 97.1 / 109.3
/ 118.0, 20.8. At FF clk_core 134.2 / 160.6 / 192.7, 58.5; clk_div2 15.2,
clk_div4 20.3, hclk 18.9. Sign-off's clock skew figure is 72.1 ps, its port
skew 27.7 ps and its clock slew 53.5 ps. The clock report counts 702
register gates (686 of the RTL and 16 copies) over 9,374 sinks.

Crossing skew from the clock report (capture minus launch arrival, ps):

=================== ===== ===== ===============================================================
direction           SS    FF    worst pair at SS
=================== ===== ===== ===============================================================
clk_core > clk_div2 -39.6 -29.5 ``u_buffer/write_word[183]`` > ``u_buffer/u_bank0_data2/u_ram``
clk_div2 > clk_core +39.3 +29.5 ``u_buffer/u_bank1_side/u_ram`` > ``u_buffer/rd_row_data[268]``
clk_core > clk_div4 -49.8 -44.0 ``u_qctl/order[3164]`` > ``u_sched/res_inc_a[10]``
clk_div4 > clk_core +51.2 +44.7 ``u_sched/res_inc_a[3]`` > ``u_qctl/order[3020]``
=================== ===== ===== ===============================================================

Power with the bench's sustained workload: 51.8 mW, of which macros 37.8,
clock 4.8, sequential 3.6, combinational 5.6 and leakage 1.8; logic power
(power less macros) 14.1 mW against the goal of 21.0. Static IR drop 9.6 mV
(1.37%). 52,243 placed cells, 8,012 um2 of cells (58.3% utilization), die
117.29 x 230.58 um, 363,248 um of wire, 546,428 vias, 0 router violations.
Against ``route.odb`` (sign-off's ``frozen`` figures) the ECO added 1,418
cells, resized 15 and moved 6, and routed 3,036 nets again.

Release 1.0's worst path (``u_refill/s2_flow`` to ``u_qctl/port_last``) has
+15.2 ps at SS on the final database, launch clock 267.7 ps and capture
242.0 ps.

Layout pictures: runs/g4_layout_final.png and runs/g4_layout_routed.png.
