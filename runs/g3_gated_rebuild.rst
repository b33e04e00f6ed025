Run g3: release 1.1 rebuilt twice from clean, and the whole sign-off
===================================================================

Run g3 is ``make final`` from an empty build folder at commit 67ce0db on a
new machine, a second clean build of the same commit beside it (both at 8
threads), the setup trim of commit f18232d on both, and then
``make signoff SIGNOFF_ARGS=--record``, whole, on a clean checkout of commit
bb5b5d3 with the locked limits beside it. The stages found the build up to
date by the content of their inputs.

Verdict
-------

::

  FAIL  clocks       14 of 16 items passed
  SIGNOFF FAIL fsr (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, record

The two failing items are ``slew/func/TT`` and ``slew/shift/TT``::

  96.313 ps (at most 60), u_wgear/half_parity[2]$_DFF_P_/CLK; 79 of 10638 pins over

The project's own clock report judges the gated nets against the Liberty
limit (320 ps) and passed with a worst of 101.8 ps at SS; it does not judge
the specification's 60 ps at TT, so it missed this. The 79 pins are sinks of
register gates. They are not yet repaired and stand in signoff/pending.
Every other check passed, among them slack (36 items), electrical, power,
ir, drc, lvs, gatesim, equiv, rtl, mutants (``res_va`` the one survivor),
goals (9 of 9) and faults (14 of 14). The scripts passed in the same run:
CLOCK REPORT PASS at SS and FF, SCAN PASS, FOUR STATE PASS, MACRO CLOCKS PASS
14 of 14, RESET ACK PASS, RANDOM START PASS 48 of 48, the floorplan and scan
check, SLVT 1.4% of 51,871 cells. runs/signoff.csv is this run's.

Repeatability
-------------

The two clean builds were compared file by file:

- synth.v, floorplan.odb and pdn.odb: identical.
- place.odb: differs in one cell, ``u_qctl/_43463_``, placed MX in one build
  and R180 in the other, left by ``optimize_mirroring`` in flow/place.tcl.
  The clock tree stage's detailed placement sets it back.
- cts_tree.odb, cts_slow.odb, cts.odb, route_global.odb, route.odb,
  eco_clock.odb, eco_setup.odb, eco.odb, eco_trim.odb, final.odb, final.v,
  fsr.lef, fsr_SS.lib and fsr_FF.lib: identical.
- final.gds and final_SS.spef differ only in their date stamps (the GDS
  compared record by record with the dates taken out).

The first build also reproduced run g2 where g2 has figures: 538,714 vias
after detailed routing, the same clock tap moves (77.1 to 72.7 ps
predicted) and the same slack before the ECO. Release 1.1 therefore
rebuilds exactly from the clock tree on. The placement difference is not
fixed: taking ``optimize_mirroring`` out changes the placement stage and
every stage after it, and was left for the next build.

The setup trim
--------------

The hold pass added 1,033 hold buffers (BUFx2 RVT, 10 ps margin) for 37
failing endpoints at FF, and one qctl counter path (``u_qctl/flush_flow`` to
``u_qctl/used[23]``) then stood at -2.2 ps at SS. The first trim resized two
buffers and swapped the inputs of a qctl AND4 and estimated +10.1 ps, but the
final wires gave -1.8 ps: the parasitics read for the estimate no longer
matched the swapped pins (STA-1651), and the 29-load net now ended on the
slower input through a 46 ps branch. The trim now resizes and swaps flavours
only, with 8 ps of margin: 15 cells, +8.3 ps estimated, +1.5 ps on the final
wires.

Figures of the final database
-----------------------------

Slack from sign-off's ``slack`` check, in ps, TNS 0 everywhere:

============ ========= =========
mode, corner setup WNS hold WNS
============ ========= =========
func SS      +1.5      +22.0
func TT      +148.3    +16.2
func FF      +191.5    +2.6
shift SS     +5,833    +22.0
shift TT     +6,062    +16.2
shift FF     +6,185    +2.6
============ ========= =========

Clocks (scripts/clock_report.tcl on the final database, ps, min / mean /
max, skew): at SS clk_core 230.8 / 267.9 / 302.9, 72.1; clk_div2 247.7 /
258.4 / 263.5, 15.8; clk_div4 239.7 / 248.9 / 263.2, 23.5; hclk 97.2 / 109.4
/ 118.0, 20.8. At FF clk_core 134.1 / 160.5 / 191.5, 57.4. Sign-off's clock
skew figure is 70.0 ps and its port skew 26.9 ps.

Power with the bench's sustained workload: 51.8 mW, of which macros 37.8,
clock 4.8, sequential 3.6, combinational 5.6 and leakage 1.8; logic power
(power less macros) 14.0 mW against the goal of 21.0. Static IR drop 9.6 mV
(1.37%). 51,871 placed cells, 7,980 um2 of cells, die 117.29 x 230.58 um,
362,885 um of wire, 0 router violations.

Release 1.0's worst path (``u_refill/s2_flow`` to ``u_qctl/port_last``) has
+15.5 ps at SS on the final database, launch clock 267.7 ps and capture
242.3 ps.

Layout pictures: runs/g3_layout_final.png and runs/g3_layout_routed.png.

Crossing skew from the clock report (capture minus launch arrival, ps):

=================== ===== ===== ===============================================================
direction           SS    FF    worst pair at SS
=================== ===== ===== ===============================================================
clk_core > clk_div2 -34.7 -26.7 ``u_refill/rd_req`` > ``u_buffer/u_bank0_data2/u_ram``
clk_div2 > clk_core +39.7 +29.7 ``u_buffer/u_bank1_side/u_ram`` > ``u_buffer/rd_row_data[268]``
clk_core > clk_div4 -49.9 -44.0 ``u_qctl/order[3164]`` > ``u_sched/res_inc_a[10]``
clk_div4 > clk_core +51.2 +44.7 ``u_sched/res_inc_a[3]`` > ``u_qctl/order[3020]``
=================== ===== ===== ===============================================================
