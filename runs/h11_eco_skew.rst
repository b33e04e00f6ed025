Runs h11 and h12: a clock pass after the slew split
===================================================

Run h11 is ``make final`` at commit a4d0fd5 in a clean clone whose build
folder is a copy of run h8's. Commit a4d0fd5 adds one stage, ``eco_skew``
(flow/eco_skew.sh), between the hold pass after the slew split and the final
database, and flow/final.tcl reads its result. Every earlier stage found its
inputs unchanged and was run h8's. Run h12 is ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit d4fcc77 with run h11's
build folder; the commits between them change documents and empty
signoff/pending, so every stage was up to date.

Why the stage
-------------

Run h10's sign-off failed on ``clk_core`` skew, 86.1 ps at SS against the
specification's 80 ps. The routed clock pass had left 78.5 ps, and the slew
pass after it gave 3 of the 9 sinks of ``u_refill/g_flow[17].gclk_inc_a`` to
a copy of the gate, ``slew_split_0``, on the same clock net; the copy
clocked them 43.9 ps before the mean (runs/h8_reset_agent.rst). The slew
pass judges a split by slew alone, and no clock pass followed it.

The stage runs the routed clock pass (flow/eco_clock.tcl, unchanged) again
on the database after the split's hold pass, in two rounds as the clock ECO
does, each round routed and extracted, and then a hold pass at FF
(flow/eco_skew_hold.tcl, the same repair as the other hold passes, margin
10 ps) on the extracted wires of the result. A trial of the first round
alone in a scratch build folder on run h8's database read 78.7 ps at SS once
routed, with setup +6.1 ps at SS and two hold endpoints at FF down to
-21.0 ps; the stage was written with the second round and the hold pass
for that reason. The stage repeats the trial's first round exactly.

The stage in run h11
--------------------

======================================= ==============================================
step                                    result
======================================= ==============================================
first round, on h8's split database     86.1 ps (241.6 / 285.7 / 327.7); 11 groups
                                        outside 250.7 to 320.7 ps; 6 moves, 0 pads;
                                        prediction 73.1 ps
first round routed                      78.7 ps (244.4 / 285.5 / 323.0); 8 nets, 0
                                        violations
second round                            7 groups outside; 2 moves (the original gate
                                        of ``g_flow[17]``, +5.4 ps, and
                                        ``g_flow[9]``'s copy ``u_cell_split201``,
                                        -67.4 ps); prediction 72.8 ps
second round routed                     4 nets, 0 violations
hold at FF before the pass              -19.0 ps, 3 endpoints failing; 25 endpoints
                                        within 10 ps in 20 groups
hold pass                               30 buffers (BUFx2_ASAP7_75t_R), 55 nets routed
                                        again, 0 violations; hold at FF +10.0 ps
                                        before routing
stage time, 8 threads                   66 min (three ECO routes of 20 to 21 min)
======================================= ==============================================

``slew_split_0`` moved to ``clknet_2_3_0_clk_core_regs``. The worst hold
endpoint before the pass, -19.0 ps, was launched by
``u_refill/g_flow[40].u_icg_inc_a/u_cell_split264_split365``, which the
first round moved 75 ps earlier, and captured behind the original gate of
the same flow. Every ECO route passed on its first attempt with the two
known DRT-1231 nets cleared. The groups that stay at the ends
(``clkbuf_leaf_17_clk_core_regs`` at 248.5 ps, ``g_flow[26]`` and
``g_flow[42]``'s ``inc_a`` gates at 321 ps) have no net within 45 um that
brings them closer.

Final database
--------------

The project's clock report on run h11's final database::

  clock      sinks  gated     min    mean     max   limit    skew   limit
  clk_core   12691  11373   248.5   285.5   321.3   350.0    72.8    80.0   (SS)
  clk_core   12691  11373   147.9   171.4   203.9   350.0    55.9    80.0   (FF)
  12896 register clock pins, worst slew 53.6 ps at u_refill/inc_b[410]$_DFF_P_/CLK, limit 60.0 ps   (TT)

Slack of the final stage's timing reports (flow/timing_report.tcl, final
wires): func SS setup +4.8 ps (``clk_core``), func FF hold +8.1 ps
(``clk_div2``), shift FF hold +10.1 ps.

Sign-off (run h12)
------------------

Its verdict::

  SIGNOFF PASS fsr: 30 passed; not applicable: antenna, rebuilt, levels, record

Every group passed, among them slack (36), clocks (16), crossings, power,
ir, drc, lvs, gatesim, equiv, mutants, goals (7 of 7) and faults (14 of 14),
whose ``gate_output_cut`` clean run needs the clock report to pass. The
record check wrote runs/signoff.csv (18 figures, not compared), and that
file is the release commit's. Sign-off's figures::

  bench_data_blocks_per_cycle=1.72 bench_latency_cycles=11 synth_cells=49887
  die_area_um2=29878 core_area_um2=28317 cell_area_um2=9029.2
  wire_length_um=4.9502e+05 power_mw=55.802 period_ns=1
  setup_slack_ns=0.004826 hold_slack_ns=0.00805 timed_endpoints=55992
  exceptions=27 excepted_endpoints=6654 max_delays_ns=16 multicycles=10
  core_aspect=2.0027 logic_power_mw=18.051

Power by part (sign-off's ``power`` check, TT, workload run): macros
37.8 mW, clock network 7.2 mW, sequential 4.0 mW, combinational 6.8 mW,
leakage 1.8 mW. Static IR drop 9.6 mV (1.38%) at ``u_refill/u_cal_a``.

The project's scripts in the same ``make signoff`` (exit 0)::

  CLOCK REPORT PASS (SS)
  CLOCK REPORT PASS (FF)
  CLOCK REPORT PASS (TT)
  SCAN PASS
  FOUR STATE PASS
  MACRO CLOCKS PASS 14 of 14
  FORCED EDGES PASS 12 macro enables held low at the forced edges, worst slack 190.8 ps
  GATED SHARE PASS 97.9% (11474 of 11716)
  RESET ACK PASS on /work/rep18 (build 51 s, run 243 s)
  RANDOM START PASS 48 of 48
  check_floorplan: all passed
  ok      SLVT 1.2% of 54246 cells, at most 25.0%

Worst crossing skew at SS is +64.1 ps (``u_sched/res_inc_a[14]`` to
``u_refill/inc_a[430]``), at FF +54.1 ps, against 80 ps.

Against run h10
---------------

========================================= ================ ================
figure                                    run h10 (h8)     run h12 (h11)
========================================= ================ ================
clk_core min / mean / max at SS           241.6 / 285.7 /  248.5 / 285.5 /
                                          327.7 ps         321.3 ps
clk_core skew at SS, FF                   86.1, 66.9 ps    72.8, 55.9 ps
worst register clock slew at TT           53.6 ps          53.6 ps
setup WNS (sign-off)                      +5.0 ps          +4.8 ps
hold WNS (sign-off)                       +7.9 ps          +8.1 ps
cell area                                 9,027 um2        9,029.2 um2
power, logic power                        55.80, 18.05 mW  55.80, 18.05 mW
worst crossing skew at SS                 69.8 ps          64.1 ps
========================================= ================ ================

The layout pictures of run h11 are runs/h11_layout_final.png and
runs/h11_layout_routed.png (``make picture``), also in doc/.
