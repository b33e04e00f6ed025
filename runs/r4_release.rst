Run r4: release 1.3
===================

r4 is ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a
clean checkout of commit 541b4ad, with the locked limits beside it. The
commits since run h12's checkout (d4fcc77) changed only documents, run
records, the layout pictures and runs/signoff.csv, so every stage, from
synthesis to the views, is run h11's build, which the stages found up to date
by the content of their inputs. The release bars leave nothing open, and
``record`` compared the run's figures with runs/signoff.csv of run h12.

The check lines and the verdict (notes left out)::

  signoff 1.6d: fsr (block, asap7); logs in /var/cache/fsr-b17/signoff/fsr
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  parasitics   3 of 3 items passed, 147 s
  PASS  electrical   13 of 13 items passed, 148 s
  PASS  placement    4 of 4 items passed, 150 s
  PASS  bench        16 of 16 items passed, 151 s
  PASS  slack        36 of 36 items passed, 159 s
  PASS  corners      11 of 11 items passed, 162 s
  PASS  crossings    5 of 5 items passed, 179 s
  PASS  coverage     3 of 3 items passed, 185 s
  PASS  grid         7 of 7 items passed, 200 s
  PASS  frozen       4 of 4 items passed, 202 s
  PASS  rtl          6 of 6 items passed, 222 s
  PASS  lvs          7 of 7 items passed, 286 s
  PASS  constrained  19 of 19 items passed, 388 s
  PASS  clocks       16 of 16 items passed, 388 s
  PASS  exceptions   3 of 3 items passed, 388 s
  PASS  sdc          21 of 21 items passed, 389 s
  PASS  routing      5 of 5 items passed, 473 s
  PASS  power        4 of 4 items passed, 520 s
  PASS  macros       15 of 15 items passed, 562 s
  PASS  drc          3 of 3 items passed, 606 s
  PASS  gatesim      24 of 24 items passed, 624 s
  PASS  mutants      2 of 2 items passed, 680 s
  PASS  ir           2 of 2 items passed, 681 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       14 of 14 items passed, 650 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_data_blocks_per_cycle=1.72 bench_latency_cycles=11 synth_cells=49887 die_area_um2=29878 core_area_um2=28317 cell_area_um2=9029.2 wire_length_um=4.9502e+05 power_mw=55.802 period_ns=1 setup_slack_ns=0.004826 hold_slack_ns=0.00805 timed_endpoints=55992 exceptions=27 excepted_endpoints=6654 max_delays_ns=16 multicycles=10 core_aspect=2.0027 logic_power_mw=18.051
  SIGNOFF PASS fsr: 31 passed; not applicable: antenna, rebuilt, levels

The project's scripts passed in the same ``make signoff``: CLOCK REPORT PASS
at SS, FF and TT (worst register clock slew 53.6 ps at TT), SCAN PASS, FOUR
STATE PASS, MACRO CLOCKS PASS 14 of 14, FORCED EDGES PASS (worst +190.8 ps),
GATED SHARE PASS 97.9% (11,474 of 11,716), RESET ACK PASS, RANDOM START PASS
48 of 48, the floorplan and scan check, and the SLVT share at 1.2% of 54,246
cells. The make target exited 0.

``make handoff`` built every view into build/handoff and read both
tool-written SDCs back against the hand-off netlist::

  fsr_func.sdc: every object found in fsr.v
  fsr_shift.sdc: every object found in fsr.v

The figures are h12's (runs/h11_eco_skew.rst, doc/integration.rst).
