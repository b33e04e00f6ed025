Run g1: the gated design through routing (stopped)
==================================================

Run g1 was stopped in detailed routing and never finished. Run g2
(runs/g2_gated_signoff.rst) found the cause of its slow routing and carried
the same clock tree database to sign-off.

Run g1 builds release 1.1 from the RTL of commit 9bfbbd1 with the flow of
commit 58a3af2 (and, from its second routing attempt, the route script of the
commit that follows this record). Synthesis, floorplan, power grid, placement
and the clock tree finished. Detailed routing was still running when the
session ended, so the ECO, the final database and sign-off were not reached.

Figures so far
--------------

================================ ======================== ========================
stage                            release 1.0 (run f4)     release 1.1 (run g1)
================================ ======================== ========================
synthesized cells, area          66,025, 8,062.9 um2      40,958, 6,109.5 um2
cell area at the floorplan       7,824 um2                6,538 um2
core                             118.26 x 236.52 um       112.97 x 226.26 um
placement, clk_core WNS (ideal)  +3.1 ps                  +1.0 ps
clock tree, clk_core insertion   about 266 ps mean        288 ps mean, 332 ps max
clock tree, clk_core skew        not recorded             83.8 ps
global route, clk_core WNS       not recorded             -4.5 ps, TNS -4.5 ps
================================ ======================== ========================

The clock tree figures are from scripts/clock_report.tcl on the tree database
with wires estimated from placement (runs/c3_gate_tree.rst). The skew is over
the 80 ps target at that stage and stands in signoff/pending until the routed
database is judged.

Detailed routing
----------------

The first pass of the detailed router took four times as long as release
1.0's, though the gated design has less wire:

============================= ============ ============ ============
first pass                    1.0 (f4)     g1, first    g1, second
============================= ============ ============ ============
elapsed, 8 threads            9 min 46 s   39 min 31 s  26 min 53 s
CPU                           1 h 14 min   3 h 54 min   2 h 38 min
violations after the pass     18,028       17,625       16,699
wire after global route       405,017 um   364,377 um   not read
============================= ============ ============ ============

The violation table showed where the time went. Release 1.0's faults after
the first pass lay almost all on M2 and M3. In g1 M4 carried 368 spacing, 249
short and 597 end-of-line faults, and M5 to M7 several hundred more, where
1.0 had a few dozen. M4 to M7 are the clock layers, and the 1,102 nets below
the register gates were held to them like the tree.

The second attempt routes the nets below the register gates as signals
(flow/route.tcl), so they can stay on M2 and M3. The first pass then took a
third less time, with 16,699 violations, but M4 still carries 354 spacing and
187 short faults. So the gated nets are only part of the cause. We have not
yet looked at the map of where the M4 faults lie (over the macros, whose pins
and obstructions are on M4, or at the gate taps on the tree).

When the session ended the second attempt was in its third pass, at 40%
with 3,235 violations (release 1.0 had 785 after its third pass). The route
stage writes no database until it ends, so the next run starts again from the
clock tree database.

What was not run
----------------

The ECO, final database, views, the clock report on routed wires, power,
sign-off and `make handoff` have not run on release 1.1.
