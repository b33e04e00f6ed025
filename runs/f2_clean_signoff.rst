Run f2: ECO stage and whole sign-off from a clean checkout
==========================================================

f2 is ``make final`` and then ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit 4ff5a4f (stages through routing were built from the same
content at commit 232b56d, the sign-off target at 4ff5a4f). It is the first
run with the RTL of commit 34c6213 and with the routed-database ECO stage
(flow/eco_spef.tcl, flow/eco.tcl, flow/eco_route.sh).

RTL changes of 34c6213
----------------------

Sign-off's ``rtl`` check of run f1 found 1,108 registers differing from the RTL
in its random runs. The write queue and the write stage held the side word's
flow twice and its constant lane-valid bits in registers, ``eg_first`` had a
twin (``second_half``), ``ev_rderr`` twinned ``s9_error``, ``unit_end[0]`` was a
constant register, and synthesis recoded the AHB agent's state machine. Each
bit is now held once or not at all, and synthesis runs without fsm recoding.
``rtl`` and ``equiv`` then passed on the synthesized netlist and on f2's final
netlist.

ECO stage
---------

The routed wires are extracted in a session of their own, because extraction
in the ECO session dropped the router's patches and the following detailed
route found over a million conflicts on run f1's database. The ECO session
repairs setup (5 ps margin) and hold (5 ps margin) with SS and FF loaded,
places only new cells with the others locked, and the detailed route runs in
sessions of its own. A pin that loses its access point beside a new cell
(DRT-1231, seen once on a scan-enable pin) has its net cleared and routed
again in the next attempt. The incremental global route may end with overflow
(GRT-0116 in f2), which the detailed route clears.

============================ ================ =============
figure                       before the ECO   after
============================ ================ =============
SS setup, flow's view        -0.8 ps at GRT   +8.5 ps (sign-off)
FF hold, clk_core            -14.6 ps         +5.0 ps (sign-off)
cells added                  n/a              1,529 (30 hold buffers reported by repair)
detailed route markers       0                0
============================ ================ =============

The repair reported 30 hold buffers while the database gained 1,529 cells; the
difference is not explained. The frozen check passed (logic, pins, pin order
and outline unchanged from the routed database).

Sign-off
--------

::

  PASS  slack        36 of 36 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row fsr:record: remove the row
  SIGNOFF FAIL fsr (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The row was removed and ``--only bench,size,slack,record`` on the same build
then passed ``record``. ``lock`` was N/A because the run's checkout had no
locked limits beside it.

======================= ============= ============= ============= =============
mode, corner            setup WNS     hold WNS      setup TNS     hold TNS
======================= ============= ============= ============= =============
func SS                 +8.5 ps       +15.6 ps      0             0
func TT                 +180.4 ps     +12.6 ps      0             0
func FF                 +211.4 ps     +5.0 ps       0             0
shift SS                +5,789 ps     +15.4 ps      0             0
shift TT                +5,994 ps     +12.6 ps      0             0
shift FF                +6,102 ps     +5.0 ps       0             0
======================= ============= ============= ============= =============

Clock report (scripts/clock_report.tcl), SS: clk_core 218.4 / 238.1 / 265.3 ps,
skew 46.9 ps; clk_div2 203 to 233 ps; clk_div4 237 to 259 ps; worst crossing
skew 59.6 ps. FF: clk_core 130.6 / 143.7 / 169.5 ps, worst crossing skew 53.1
ps. Scan shift through all 8 chains (10,580 scan cells) and the four-state
simulation passed, as did scripts/check_floorplan.tcl and
scripts/check_flavours.tcl (SLVT 2.2%).
