Run f1: first GDS and sign-off groups
=====================================

f1 is the first full build to GDS by ``make final`` at commit ecd502d, with
the macro gap of commit 1eb3984 and the egress hold margin of ecd502d. Each
sign-off group ran on its own from the same build (``signoff run
signoff/fsr.toml --only GROUP``), with the configuration of commit e51a850, and
the project's own scripts ran beside them. This is not yet ``make signoff``
from a clean checkout.

Detailed routing of d1, on the floorplan before 1eb3984, had stopped at 10 M4
spacing markers, each where the lowest pin of an upper macro sat against the
obstruction of the macro below. With 0.96 um between stacked macros f1 routed
with no marker.

================= ======= ==========================================================
group or script   verdict figures and failing items
================= ======= ==========================================================
layout            PASS    routing 0 violations, IR drop 1.40% (limit 3%), power
                          67.8 mW (estimate: typical-only macros), utilization
                          56.0%, 60,917 placed cells, antenna N/A (no kit rules)
decks             PASS    DRC and LVS (macros as black boxes; no device extraction)
timing            FAIL    setup func SS -14.3 ps (18 endpoints, qctl ``used``
                          counters); hold func FF -12.2 ps and TT -1.9 ps
                          (``eg_req_pos`` into ``u_refill/req_pos``); hold shift
                          -4.4 to -6.4 ps (``rst_core_n`` into the reset
                          synchronizer's first stage); electrical, parasitics,
                          corners, clocks, sdc, constrained, exceptions pass
logic             FAIL    size and equiv pass; structure named 5 unread inputs and
                          3 constant outputs of the AHB unit (listed since);
                          crossings failed on a shift-mode entry that sign-off does
                          not search (removed since); rtl: 1,108 of 10,591
                          registers, ``eg_first`` and the calendar RAMs' ``ce_in``
                          differ from the RTL in its random runs
clock report      PASS    SS: clk_core 217 / 234 / 259 ps, skew 41.5 ps; clk_div2
                          201 to 222 ps; clk_div4 217 to 238 ps; worst crossing
                          skew 50.6 ps. FF: worst crossing skew 41.3 ps
four-state        PASS    no unknown control or data output after reset
scan shift        PASS    all 8 chains of the final netlist, 10,604 scan cells,
                          3,060 shift cycles
gatesim           FAIL    10 of the 11 runs pass on the synthesized and on the
                          final netlist from three random starts and from all
                          ones; test=ahb_reset fails there as it does on the RTL.
                          With the bench of db23795 all 11 pass on both (22 of
                          22 items)
coverage          PASS    bench of db23795: 98.9% of lines, 98.4% of branches
================= ======= ==========================================================

The hold miss at the egress request registers stayed although ecd502d gave
those inputs a minimum delay of -20 ps: the flow repairs hold before routing
on wire estimates, and the routed path lost the margin again. Routed hold
misses of this size need a post-route ECO stage, which the flow does not have
yet. The setup miss is the qctl pop update of the used counters, the same
cycle as in p1, now 14 ps short after the tree and routing.

The ``rtl`` check compares the final netlist with the RTL by proof and random
runs. Equivalence between the synthesized and final netlists passed, so the
difference lies between the RTL and synthesis as sign-off reads them. The
check lists 48 RTL registers without a partner (bits of the write queue that
synthesis turned into constants, such as the lane-valid bits) and 23 netlist
registers without one (recoded AHB agent state). The cause is not yet found.
Both netlists pass the same bench runs as the RTL from random starts, so the
bench's traffic shows no difference, and the suspects are registers without a
reset whose random start values the netlist no longer holds.

Not run in f1: the project group (goals, record, faults). Mutants ran on the
RTL with the bench of db23795: 25 of 30 caught in the full draw, against a bar
of 26, and the control draw passed. A bank-pressure case of 300 units that fail
after three written rows caught the discard-slot mutant, and the full draw
reached 26 of 30.
