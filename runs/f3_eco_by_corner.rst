Run f3: ECO by corner, and a slew miss after routing
====================================================

f3 is ``make final`` and ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit c7e075b, with the locked limits beside it. Every stage was
built from that content, from synthesis on. It is the first run with the
egress inputs at the specification's minimum input delay of 0, and with the
ECO split into a setup pass at SS and a hold pass at FF.

ECO by corner
-------------

The f2 ECO repaired setup and hold with SS and FF loaded in one session. A
divided clock then takes the slow corner's latency up to its gate at the fast
corner too, so hold on ``clk_div2`` and ``clk_div4`` read up to 68 ps worse
there than sign-off sees it. The stage now runs two passes, each in its own
session on wires extracted from its own database (flow/eco.sh):

- setup at SS on route.odb, then detailed route of the changed nets
- hold at FF on the result, with a 10 ps margin, then detailed route again

Each pass counts the cells that each repair command added or resized against
the database before it, by master and by name prefix
(build/pd/reports/eco_setup_cells.txt, eco_hold_cells.txt)::

  repair_timing -setup at SS: cells added 0, resized 2, removed 0
    resized OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL      2
  repair_timing -hold at FF: cells added 63, resized 0, removed 0
    added   name hold*                                   63
    added   BUFx2_ASAP7_75t_R                            63

The hold repair printed ``Inserted 43 hold buffers`` (RSZ-0032) while the
database gained 63. Each of the 63 sits on its own net and is driven by a
cell that was there before, so there are no chains that the message could
count as one. The record counts the database, not the message. f2's 1,529
added cells cannot be split by command now, since its database is gone and
its ECO counted only the total.

Timing of route.odb with its extracted wires (flow/timing_report.tcl, one
session per mode and corner) and of the final database, in ps. TNS was 0
everywhere except where shown.

============ ============= ============= ============= =============
mode, corner setup before  setup after   hold before   hold after
============ ============= ============= ============= =============
func SS      +2.6          +7.3          +11.7         +22.4
func FF      +190.9        +191.6        -0.3 (TNS     +7.9
                                         -0.3)
shift SS     +5,802        +5,804        +11.7         +22.4
shift FF     +6,113        +6,114        -0.3          +7.9
============ ============= ============= ============= =============

Hold at ``u_refill/req_pos`` at FF, with the egress minimum input delay at 0,
was +4.9 ps on route.odb and +12.9 ps after the ECO.

Sign-off
--------

::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 24 pins over; worst u_wgear/_12304_/B 0.337 ns (at most 0.32), ...
        fail slew/func/FF: 31 pins over; worst u_wgear/_12304_/B 0.3499 ns (at most 0.32), ...
  PASS  goals        7 of 7 items passed
  PASS  faults       6 of 6 items passed
  SIGNOFF FAIL fsr (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, record

Every other check passed, ``lock`` among them, and so did the project's
scripts (clock report at SS and FF, scan shift, four-state, floorplan and
scan check, SLVT share at 2.3%).

Every pin over the limit is a load of one net, ``u_wgear/net10108``: a
BUFx10 that placement inserted drives 80 loads, 87 fF at FF. Its output slew
is 17 ps, but the routed wire adds 114 ps of delay and the slew reaches 344 ps
at the far loads. The miss was already on route.odb. The ECO repaired only
timing, and the earlier stages' slew repair saw estimated wires.

The ECO's setup pass now runs ``repair_design`` with a 15% slew margin before
setup repair, and the hold pass runs it again at FF, where these wire-bound
slews read about 4% higher. On route.odb it found 7 nets and inserted 11
buffers, which left no slew or capacitance violation. Run f4 follows.
