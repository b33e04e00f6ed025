Run f4: slew repair in the ECO, whole sign-off
==============================================

f4 is ``make final`` and ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit bb7920f, with the locked limits beside it and no
``--only``. Synthesis to routing are f3's stages, whose inputs are unchanged
(the stages rebuild by the content of their inputs). The ECO, the final
database and the views were built anew from f3's routed database, because the
ECO's setup pass now repairs slew and capacitance on the extracted wires
before it repairs setup (see run f3).

ECO
---

Cells added and resized, by command, against the database before each
command (build/pd/reports/eco_setup_cells.txt and eco_hold_cells.txt)::

  repair_design at SS: cells added 11, resized 0, removed 0
    added   name load_slew*                               9
    added   name wire*                                    2
    added   BUFx16f_ASAP7_75t_R                          11
  repair_timing -setup at SS: cells added 0, resized 2, removed 0
    resized OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL      2
  repair_design at FF: cells added 0, resized 0, removed 0
  repair_timing -hold at FF: cells added 63, resized 0, removed 0
    added   name hold*                                   63
    added   BUFx2_ASAP7_75t_R                            63

That is 74 cells added and 2 resized in all. The hold repair printed
``Inserted 43 hold buffers`` (RSZ-0032) for the 63 hold buffers, as in f3.
The setup pass's detailed route stopped once on a pin without an access point
(DRT-1231, ``u_qctl/order[3][58]`` scan enable), and the retry routed that net
again from its guides. Both passes ended with 0 router violations.

Timing by mode and corner, in ps, from flow/timing_report.tcl in one session
each: before is route.odb with its extracted wires, after is the final
database. TNS was 0 everywhere except where shown.

============ ============= ============= ============= =============
mode, corner setup before  setup after   hold before   hold after
============ ============= ============= ============= =============
func SS      +2.6          +7.5          +11.7         +22.2
func FF      +190.9        +191.6        -0.3 (TNS     +7.9
                                         -0.3)
shift SS     +5,802        +5,804        +11.7         +22.2
shift FF     +6,113        +6,114        -0.3          +7.9
============ ============= ============= ============= =============

Hold at ``u_refill/req_pos`` at FF, with the egress inputs at the
specification's minimum input delay of 0, was +4.9 ps on route.odb and
+12.9 ps on the final database.

Sign-off
--------

The verdict of ``signoff run``, with the check lines of the run (notes left
out)::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 23 (all): rtl/fsr_sched.sv:168: u_sched.res_va stuck at 1
  PASS  goals        7 of 7 items passed
  PASS  faults       6 of 6 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fsr: 30 passed; not applicable: antenna, rebuilt, levels, record

The 30 passed checks are lock, size, structure, design, equiv, placement,
bench, parasitics, electrical, slack, coverage, corners, crossings, frozen,
grid, lvs, gatesim, exceptions, constrained, clocks, sdc, macros, routing,
power, rtl, drc, mutants, ir, goals and faults. ``lock`` compared the locked
limits beside the checkout. The project's scripts passed in the same
``make signoff``: clock report at SS and FF (CLOCK REPORT PASS), scan shift
through all 8 chains (SCAN PASS), four-state simulation (FOUR STATE PASS, 0
unknown samples), the floorplan and scan check, and the SLVT share (2.3% of
60,785 cells). signoff/pending was empty. runs/signoff.csv is this run's.

Slack from sign-off's ``slack`` check, in ps, TNS 0 in every mode and corner:

============ ========= =========
mode, corner setup WNS hold WNS
============ ========= =========
func SS      +7.5      +22.2
func TT      +152.1    +16.6
func FF      +191.6    +7.9
shift SS     +5,804    +22.3
shift TT     +6,006    +16.6
shift FF     +6,114    +7.9
============ ========= =========

Clocks at SS (scripts/clock_report.tcl on the final database): clk_core
214.8 / 236.0 / 263.4 ps (min, mean, max), skew 48.6 ps; clk_div2 201.7 to
232.6 ps, skew 30.9 ps; clk_div4 235.6 to 256.9 ps, skew 21.3 ps; worst
crossing skew 59.1 ps. At FF the worst crossing skew is 52.8 ps. Power is
67.8 mW and static IR drop 9.8 mV (1.40%), both estimates that rest on the
SRAM macros' figures. The frozen check counted 74 cells added and 2 resized
since route.odb, as the ECO's own count gives.

Tests behind the faults and the assertions
------------------------------------------

The six faults of signoff/fsr.toml each turned a passing item into a failing
one in this run. Outside sign-off, each multicycle patch was run through all
12 bench runs from a zero start, and the assertion of its own exception was
the first error in every run:

================================ =================================== ==========================
fault                            exception                           assertion that fired
================================ =================================== ==========================
write_row_without_div2_last      write row, clk_core to clk_div2     ``fsr_buffer``, write_data
read_capture_one_cycle_early     read capture, clk_div2 to clk_core  ``fsr_buffer``, rd_row_data
fill_snapshot_in_phase_one       fill snapshot, clk_core to clk_div4 ``fsr_qctl``, fill_snap
rate_port_without_div4_last      rate RAM port, clk_core to clk_div4 ``fsr_ahb``, rate port
increment_write_in_phase_two     scheduler results, to clk_core      ``fsr_refill``, inc_a, inc_b
================================ =================================== ==========================

With assertions off (``+verilator+noassert``) the fill snapshot, rate port and
increment faults pass all 12 runs, so only the assertions catch them.
``slvt_share`` swaps logic cells of the final database to their SLVT twins of
the same footprint until 40% are SLVT (tests/cases/slvt_swap.tcl), and
scripts/check_flavours.tcl then fails with ``FAILED  SLVT 40.0%``.

The armed assertions were also run from random and all-ones starts in
Verilator (``+verilator+rand+reset+2`` with seeds 11 to 13, and
``+verilator+rand+reset+1``): all 48 runs passed. The earlier form, disabled
only by the synchronized reset, failed three of those starts within 2 ns.

``make handoff`` then ran on the same build. Both hand-off SDCs, written by
the tool, read back against the hand-off netlist in a fresh OpenSTA session
with every object found. Mutants were drawn with the default seed only.
