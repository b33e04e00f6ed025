Clock tree c1 and c2: one corner per session
============================================

The first clock-tree run (c1) loaded the SS and FF libraries in one session.
Its hold figures for the divided clocks did not match a session with one
corner loaded:

========================= ================= =================
hold WNS / TNS, ps        SS and FF loaded  one corner loaded
========================= ================= =================
clk_div2 at FF            -94.8 / -38,888   -22.6 / -2,638
clk_div4 at FF            -106.6            -13.5
clk_core at SS            -50.5             -15.4
========================= ================= =================

With both corners loaded the divided clocks take the slow corner's latency up
to their gate at the fast corner too, so hold repair would have added
thousands of buffers that sign-off, which times one corner at a time, does not
need. Every back-end stage now runs one corner per session: the tree, setup
repair and SS hold in an SS session, FF hold repair in an FF session.

A hold margin of 25 ps at FF added 7,651 buffers; 10 ps added 799 and left FF
hold clean at the placement estimate, so we kept 10 ps.

Before the tree the 14 macro clock pins and the two divider gates were taken
off the clock net. Left on, the tree builder put both gates on a two-buffer
macro tree and clk_div4 came out about 80 ps late. Each gate is now tapped from
the clk_core tree net whose arrival brings its sinks' mean to the clk_core
register mean, and each calendar and rate RAM gets its own buffer beside its
clock pin.

Clock figures after global route of c2/d1, placement wire estimate, no derate:

====== ======================= ====== ============= ============= ============================
corner clk_core min/mean/max   skew   clk_div2      clk_div4      crossing skew, worst
====== ======================= ====== ============= ============= ============================
SS     239.8 / 253.0 / 274.8   35.0   225.1-244.5   256.6-278.0   32.8 ps
FF     141.9 / 152.7 / 172.9   31.0   127.9-146.6   151.8-166.2   29.2 ps
====== ======================= ====== ============= ============= ============================

Global route of d1 had no overflow (18.9% usage). After repair at global route
setup was met at SS (WNS +0.1 ps) and hold at SS and FF. These are estimates
before detailed routing and extraction.
