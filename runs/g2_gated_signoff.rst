Run g2: the gated design from the clock tree to sign-off
========================================================

Run g2 carries release 1.1 from the clock tree database of run g1 (RTL of
commit 9bfbbd1, tree of commit 58a3af2) through routing, the routed-database
ECO and the final database. Its route script is that of commit 03c7e5e, its
clock tap ECO that of commit 41f608b. Every stage ran at 8 threads.

Why detailed routing of the gated design was slow
-------------------------------------------------

Run g1's first detailed routing pass took 27 to 40 minutes against release
1.0's 10, with new faults on M4 to M7 (runs/g1_gated_route.rst). The tree
database shows the cause: the tree builder had given its non-default rule
(CTS_NDR, double width and spacing on every layer up to M7) to 280 nets, 260
of them below register gates, where release 1.0 had it on 20 root nets. It
applies the rule near the root of each tree it builds, and the 130 spread
gated nets were given to it as trees of their own. Held to M4 to M7 in g1's
first attempt, and routed as signals on M2 to M7 in its second, these short
nets took two tracks each on every layer they used.

flow/route.tcl now takes the rule off the nets below the register gates,
as it routes them as signals. The two first passes below started from the
same global route (the trial) or from one made without the rule (g2):

=========================== ============ ============== ============== ==============
first detailed routing pass 1.0 (f4)     g1, second     trial          g2
=========================== ============ ============== ============== ==============
rule on gated nets          (none)       yes            taken off      taken off
threads                     8            8              7, beside g1   8
elapsed                     9 min 46 s   26 min 53 s    13 min 40 s    10 min 55 s
CPU                         1 h 14 min   2 h 38 min     1 h 31 min     1 h 23 min
violations after the pass   18,028       16,699         15,342         14,342
=========================== ============ ============== ============== ==============

Detailed routing of g2 ended with no violation after 37 minutes (4 h 36 min
of CPU, 21.3 GB at its peak). Routed wire: 361,861 um, 538,714 vias, nothing above M7.

Global route
------------

Global route ended without overflow after its extra iterations. clk_core
setup on the global routes was 0.0 ps worst (TNS 0) after the stage's repair,
against -4.5 ps in g1 with the rule on.

Clock taps on the routed database
---------------------------------

The routed database, extracted, gave a clk_core skew of 77.1 ps at SS
(226.4 / 267.7 / 303.5 ps), under the target but with little margin. The
early end was four order-list gates in qctl, each alone on a leaf of the
tree near the top edge, whose sinks arrived at 226 to 232 ps; the late end
was a few gates and leaves near the right edge at 303 ps.

The ECO now starts with a clock tap pass (flow/eco_clock.tcl). It groups the
clk_core sinks by the pin that a move would reconnect (a register gate's
clock pin, or the input of the leaf buffer of ungated registers), and moves
each group that lies outside a 70 ps window around the domain mean to the
tree net, within 45 um, whose arrival brings it inside. In g2 it moved three
gates (two qctl order-list gates, +11.9 and +9.4 ps, and the AHB rate port
gate, +42.4 ps) and left five whose excess was under 2 ps or which had no
net within reach. Predicted skew 72.7 ps; the clock report on the
re-routed and extracted database measured 72.6 ps (230.7 / 267.8 / 303.3
ps), and clk_core setup at SS moved to -0.4 ps at one endpoint, which the
setup pass repairs. The re-route of its five nets stopped twice on a scan
enable pin without access point (DRT-1231) and finished clean on the third
attempt (flow/eco_route.sh), 47 minutes for the pass.

Release 1.0's worst path
------------------------

u_refill/s2_flow through qctl's order-list read port to u_qctl/port_last
was release 1.0's worst setup path (+7.3 ps at SS, capture clock 30 ps before
launch). On g2's routed database it has +15.6 ps at SS, with its launch
clock at 267.6 ps and its capture clock at 242.5 ps (with the OCV derates),
and it is no longer the worst path. flow/timing_report.tcl reports it in
every ECO and final timing session.

ECO and final database
----------------------

The setup pass added 13 buffers (repair_design on the extracted wires), the
hold pass at FF added 1,033 hold buffers, and the final database then had
-2.2 ps of setup at SS at one endpoint (``u_qctl/used[23]``) and +2.4 ps of
hold at FF. The setup trim that followed, its fault and its second form, the
sign-off run and the repeatability of the whole build are in run g3
(runs/g3_gated_rebuild.rst), which rebuilt this run exactly up to the hold
pass.
