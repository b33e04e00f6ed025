Runs h6 and h7: release 1.2 rebuilt from an empty build folder, and its sign-off
================================================================================

Run h6 is ``make final`` at commit 515aa58 from an empty build folder on a
new machine of the same kind (15 cores, 47 GiB), at 8 threads. It is the first
build of release 1.2 that runs every stage from synthesis to the views from
one commit: run h5 (runs/h4_gate_pads.rst) started from run h1's tree
database and carried flow changes made while it ran. Commit 515aa58 differs
from commit 23e57aa, the ECO of run h5, in flow/eco_route.sh only: the nets of
the two pins that stopped every ECO route of runs h1 and h5 (DRT-1231, a pin
without access point) are cleared before the first attempt. Run h7 is
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of the same commit
with run h6's build folder.

Stages against run h5
---------------------

Each figure below is printed in the stage logs of run h6 and compared with
the figures recorded for run h5; the databases of run h5 were lost with its
machine, so no byte comparison was made.

======================================= ======================== =========================
figure                                  run h5 (record)          run h6
======================================= ======================== =========================
tree stage pads, worst offset, spread   62, 23.9 ps, 56.5 ps     62, 23.9 ps, 56.5 ps
tree-stage hold buffers SS / FF         717 / 2,040              717 / 2,040
global route clk_core setup, TNS        -6.4 ps, -11.6 ps        -6.4 ps, -11.6 ps
first detailed route                    0 violations             0 violations (38 min 19 s)
routed clk_core at SS, min/mean/max     237.3 / 274.5 / 326.3    237.3 / 274.5 / 326.3
first clock round: moves, prediction    9, 69.9 ps               9, 69.9 ps
second clock round at SS                238.6 / 274.6 / 308.0    238.6 / 274.6 / 308.0
setup pass: cells added, predicted WNS  89, +8.0 ps              89, +8.0 ps
hold endpoints within 10 ps, groups     322, 129                 324, 131
ECO hold buffers                        306                      305
setup trim                              +2.8 ps, 2 resized       +2.8 ps before, 2 resized
worst TT clock slew before the split    59.3 ps, 1 split         59.3 ps, 1 split
hold buffers after the split            17                       17
======================================= ======================== =========================

Up to the setup pass the figures are the same. The hold pass differs by
two endpoints and one buffer: in run h5 the setup pass's route stopped once on
``u_qctl/order[3327]`` and cleared only that net, where run h6 cleared both
known nets before its first attempt, so the two routed databases differ in
the wires of ``u_refill/acc[374]``'s data net.

Every ECO detailed route of run h6 finished with 0 violations on its first
attempt, in 17 to 23 minutes; in runs h1 and h5 every one stopped at least
once on these pins, about ten minutes a stop.

Sign-off (run h7)
-----------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
515aa58, with the locked limits beside it and run h6's build folder, whose
stages were all found up to date by the content of their inputs. The check
lines and the verdict (notes left out)::

  signoff 1.6d: fsr (block, asap7); logs in /var/cache/fsr-b14/signoff/fsr
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 55 s
  PASS  structure    7 of 7 items passed, 69 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  placement    4 of 4 items passed, 123 s
  PASS  equiv        6 of 6 items passed, 128 s
  PASS  parasitics   3 of 3 items passed, 175 s
  PASS  electrical   13 of 13 items passed, 182 s
  PASS  corners      11 of 11 items passed, 190 s
  PASS  slack        36 of 36 items passed, 190 s
  PASS  crossings    5 of 5 items passed, 214 s
  PASS  frozen       4 of 4 items passed, 224 s
  PASS  coverage     3 of 3 items passed, 240 s
  PASS  lvs          7 of 7 items passed, 331 s
  PASS  rtl          6 of 6 items passed, 448 s
  PASS  clocks       16 of 16 items passed, 468 s
  PASS  constrained  19 of 19 items passed, 468 s
  PASS  exceptions   3 of 3 items passed, 468 s
  PASS  sdc          21 of 21 items passed, 469 s
  PASS  bench        16 of 16 items passed, 502 s
  PASS  grid         7 of 7 items passed, 511 s
  PASS  routing      5 of 5 items passed, 544 s
  PASS  power        4 of 4 items passed, 564 s
  PASS  macros       15 of 15 items passed, 610 s
  PASS  drc          3 of 3 items passed, 686 s
  PASS  ir           2 of 2 items passed, 766 s
  PASS  gatesim      24 of 24 items passed, 821 s
  PASS  mutants      2 of 2 items passed, 849 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       14 of 14 items passed, 1008 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_data_blocks_per_cycle=1.72 bench_latency_cycles=11 synth_cells=49766 die_area_um2=29878 core_area_um2=28317 cell_area_um2=9012.9 wire_length_um=4.9062e+05 power_mw=55.712 period_ns=1 setup_slack_ns=0.009234 hold_slack_ns=0.00752 timed_endpoints=55986 exceptions=27 excepted_endpoints=6650 max_delays_ns=16 multicycles=10 core_aspect=2.0027 logic_power_mw=17.954
  SIGNOFF PASS fsr: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's scripts passed in the same ``make signoff``: CLOCK REPORT PASS
at SS, FF and TT, SCAN PASS, FOUR STATE PASS with 0 unknown samples, MACRO
CLOCKS PASS 14 of 14, GATED SHARE PASS 97.9% (11,474 of 11,717), RESET ACK
PASS, RANDOM START PASS 48 of 48, the floorplan and scan check, and the SLVT
share at 1.9% of 53,721 cells. The make target exited 0.

Clocks on the final database (scripts/clock_report.tcl, extracted wires, no
OCV derates, one corner a session), ps:

========== ===== ===== ===================== ===================== ======= =======
clock      sinks gated SS min / mean / max   FF min / mean / max   SS skew FF skew
========== ===== ===== ===================== ===================== ======= =======
clk_core   12689 11373 237.9 / 274.5 / 308.2 137.8 / 165.0 / 201.0 70.4    63.2
clk_div2   10    0     255.8 / 273.9 / 288.7 148.4 / 165.8 / 179.5 32.8    31.0
clk_div4   72    34    249.5 / 257.3 / 268.8 142.3 / 148.6 / 157.6 19.2    15.4
hclk       124   63    92.2 / 98.1 / 109.7   52.4 / 57.0 / 64.0    17.6    11.6
========== ===== ===== ===================== ===================== ======= =======

Worst register clock slew at TT: 53.2 ps (``u_refill/inc_b[6]``), 12,895
register clock pins. Worst crossing skew: 55.7 ps at SS (``clk_div4`` >
``clk_core``, ``u_sched/res_inc_a[9]`` > ``u_refill/inc_a[201]``), 41.6 ps at
FF. The 1,237 nets behind the register gates have at most 80.2 ps of slew at
SS, against the 320 ps limit of the gate outputs.

Slack on the final wires (flow/timing_report.tcl, build/pd/reports), ps:

====== ============ ============ ============ ============
corner func setup   func hold    shift setup  shift hold
====== ============ ============ ============ ============
SS     +9.2         +15.5        +5,858.9     +18.4
FF     +184.8       +7.5         +6,177.7     +10.2
====== ============ ============ ============ ============

Sign-off gives +9.2 ps of setup and +7.5 ps of hold as its worst over every
mode and corner. Power at TT on the sustained workload, from sign-off's
``power`` check: 55.71 mW in all, macros 37.76, clock network 6.93,
sequential 4.02, combinational 7.01, leakage 1.84; logic power 17.95 mW
(at most 21.0). Static IR drop 9.6 mV (1.37% of 0.7 V).
