Run r2: release 1.1
===================

r2 is ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a
clean checkout of commit 5cb10af, with the locked limits beside it. The
commits since run g4's checkout (2eb092f) changed only documents, run
records, the layout pictures and runs/signoff.csv, so every stage, from
synthesis to the views, is run g4's build, which the stages found up to date
by the content of their inputs. The release bars leave nothing open, and
``record`` compared the run's figures with runs/signoff.csv of run g4.

The check lines and the verdict (notes left out)::

  openroad -exit -no_init scripts/check_flavours.tcl || status=1; \
  exit $status
  signoff 1.6d: fsr (block, asap7); logs in /var/cache/fsr-b11/signoff/fsr
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 53 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 137 s
  PASS  parasitics   3 of 3 items passed, 147 s
  PASS  electrical   13 of 13 items passed, 148 s
  PASS  placement    4 of 4 items passed, 149 s
  PASS  slack        36 of 36 items passed, 160 s
  PASS  bench        16 of 16 items passed, 163 s
  PASS  corners      11 of 11 items passed, 164 s
  PASS  crossings    5 of 5 items passed, 176 s
  PASS  grid         7 of 7 items passed, 182 s
  PASS  coverage     3 of 3 items passed, 187 s
  PASS  frozen       4 of 4 items passed, 194 s
  PASS  rtl          6 of 6 items passed, 275 s
  PASS  lvs          7 of 7 items passed, 289 s
  PASS  clocks       16 of 16 items passed, 406 s
  PASS  constrained  19 of 19 items passed, 406 s
  PASS  exceptions   3 of 3 items passed, 406 s
  PASS  sdc          21 of 21 items passed, 407 s
  PASS  macros       15 of 15 items passed, 417 s
  PASS  power        4 of 4 items passed, 488 s
  PASS  routing      5 of 5 items passed, 521 s
  PASS  gatesim      24 of 24 items passed, 563 s
  PASS  drc          3 of 3 items passed, 576 s
  PASS  ir           2 of 2 items passed, 602 s
  PASS  mutants      2 of 2 items passed, 656 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       14 of 14 items passed, 650 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_data_blocks_per_cycle=1.7271 bench_latency_cycles=11 synth_cells=40958 die_area_um2=27044 core_area_um2=25560 cell_area_um2=8011.8 wire_length_um=3.6325e+05 power_mw=51.846 period_ns=1 setup_slack_ns=0.004177 hold_slack_ns=0.003911 timed_endpoints=45944 exceptions=27 excepted_endpoints=5564 max_delays_ns=16 multicycles=10 core_aspect=2.0029 logic_power_mw=14.085
  SIGNOFF PASS fsr: 31 passed; not applicable: antenna, rebuilt, levels

The project's scripts passed in the same ``make signoff``: CLOCK REPORT PASS
at SS, FF and TT (worst register clock slew 53.5 ps at TT), SCAN PASS, FOUR
STATE PASS with 0 unknown samples, MACRO CLOCKS PASS 14 of 14, GATED SHARE
PASS 98.5% (9,378 of 9,524), RESET ACK PASS, RANDOM START PASS 48 of 48, the
floorplan and scan check, and the SLVT share at 1.4% of 52,243 cells.
``make handoff`` built every view into build/handoff and read both
tool-written SDCs back against the hand-off netlist::

  fsr_func.sdc: every object found in fsr.v
  fsr_shift.sdc: every object found in fsr.v

The figures are g4's (runs/g4_slew_split.rst, doc/integration.rst).
