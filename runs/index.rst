Runs
====

One row per run of the flow. Slack is at SS with 5% OCV unless a corner is
named, in ps. Area is the standard-cell area of synthesis for placement runs
and the placed standard-cell area after it. DRC count is the detailed router's
markers. Every run has its own name; run d1 was called r2 in records before
release 1.2, which gave that name to release 1.1's sign-off. Commit is the one whose RTL, flow and constraints built the run. Placement slack uses
ideal clocks and placement parasitics. A record of each run that decided
something is linked in the last column.

===== ============ ============================== ============ ============ ========= ======== ========= ========== ===================
run   commit       stage reached                  WNS setup    TNS setup    WNS hold  overflow DRC count area um2    record
===== ============ ============================== ============ ============ ========= ======== ========= ========== ===================
p1    b4cfbbd      placement                      -135.7       -36,574      n/a       n/a      n/a       8,102      `p1 <p1_carry_and_pop.rst>`_
p2    b4cfbbd      placement                      -138.8       -46,254      n/a       n/a      n/a       8,102      `p1 <p1_carry_and_pop.rst>`_
p3    8ebd909      placement (first CI run)       -26.0        -148.8       n/a       n/a      n/a       8,076      `p1 <p1_carry_and_pop.rst>`_
p4    8ebd909      placement, pins spread         -37.4        -946         n/a       n/a      n/a       8,076      `p5 <p5_slvt_repair.rst>`_
p5    8ebd909      placement, SLVT in repair      +3.1         0            n/a       n/a      n/a       8,076      `p5 <p5_slvt_repair.rst>`_
c2    8ebd909      clock tree and hold repair     0            0            0 (SS)    n/a      n/a       15,646     `c2 <c2_corners.rst>`_
d1    8ebd909      detailed route, GDS            +9.3         0            -9.7 (FF) 0        10        n/a        `c2 <c2_corners.rst>`_
p6    1eb3984      placement, macro gap           -0.5         -0.9         n/a       n/a      n/a       8,076      `f1 <f1_first_signoff.rst>`_
f1    ecd502d      GDS and sign-off groups        -14.3        -68.2        -12.2     0        0         8,777      `f1 <f1_first_signoff.rst>`_
f2    4ff5a4f      ECO, make signoff, clean       +8.5         0            +5.0 (FF) 0        0         8,894      `f2 <f2_clean_signoff.rst>`_
f3    c7e075b      sign-off FAIL, slew            +7.3         0            +7.9 (FF) 0        0         8,787      `f3 <f3_eco_by_corner.rst>`_
f4    bb7920f      whole sign-off, PASS           +7.5         0            +7.9 (FF) 0        0         8,790      `f4 <f4_closure.rst>`_
r1    aeeab3e      release 1.0, sign-off PASS     +7.5         0            +7.9 (FF) 0        0         8,790      `r1 <r1_release.rst>`_
c3    9bfbbd1      clock tree trials, gated RTL   n/a          n/a          n/a       n/a      n/a       6,110      `c3 <c3_gate_tree.rst>`_
g1    9bfbbd1      detailed route, not finished   -4.5 (GRT)   -4.5 (GRT)   0 (GRT)   0        n/a       6,110      `g1 <g1_gated_route.rst>`_
g2    03c7e5e      ECO, final, before the trim    -2.2         -2.2         +2.4 (FF) 0        0         n/a        `g2 <g2_gated_signoff.rst>`_
g3    bb5b5d3      whole sign-off, FAIL clocks    +1.5         0            +2.6 (FF) 0        0         7,980      `g3 <g3_gated_rebuild.rst>`_
g4    2eb092f      slew split, sign-off PASS      +4.2         0            +3.9 (FF) 0        0         8,012      `g4 <g4_slew_split.rst>`_
r2    5cb10af      release 1.1, sign-off PASS     +4.2         0            +3.9 (FF) 0        0         8,012      `r2 <r2_release.rst>`_
h1    c3bd6c8      64 flows, final database       +8.3         0            +2.9      0        0         9,083      `h1 <h1_flows64.rst>`_
h2    c3bd6c8      64 flows, twin to the tree     n/a          n/a          n/a       n/a      n/a       7,431      `h1 <h1_flows64.rst>`_
h3    8352bbc      sign-off FAIL, clk_core skew   +8.3         0            +2.9      0        0         9,083      `h1 <h1_flows64.rst>`_
h4    728e74a      tree-stage pad trials          n/a          n/a          n/a       n/a      n/a       n/a        `h4 <h4_gate_pads.rst>`_
h5    728e74a      64 flows, pads, in progress    -6.4 (GRT)   -11.6 (GRT)  0 (GRT)   0        n/a       n/a        `h4 <h4_gate_pads.rst>`_
h6    515aa58      64 flows, clean rebuild        +9.2         0            +7.5 (FF) 0        0         9,013      `h6 <h6_rebuild.rst>`_
h7    515aa58      sign-off PASS, --record        +9.2         0            +7.5 (FF) 0        0         9,013      `h6 <h6_rebuild.rst>`_
r3    71f275d      release 1.2, sign-off PASS     +9.2         0            +7.5 (FF) 0        0         9,013      `r3 <r3_release.rst>`_
h8    add183b      GDS, final views               +5.0         0            +7.9 (FF) 0        0         9,027      `h8 <h8_reset_agent.rst>`_
h9    add183b      tree stage trials on h8        n/a          n/a          n/a       n/a      n/a       n/a        `h8 <h8_reset_agent.rst>`_
h10   fc05910      sign-off FAIL, clk_core skew   +5.0         0            +7.9 (FF) 0        0         9,027      `h8 <h8_reset_agent.rst>`_
h11   a4d0fd5      clock pass after the split     +4.8         0            +8.1 (FF) 0        0         9,029      `h11 <h11_eco_skew.rst>`_
h12   d4fcc77      sign-off PASS, --record        +4.8         0            +8.1 (FF) 0        0         9,029      `h11 <h11_eco_skew.rst>`_
r4    541b4ad      release 1.3, sign-off PASS     +4.8         0            +8.1 (FF) 0        0         9,029      `r4 <r4_release.rst>`_
===== ============ ============================== ============ ============ ========= ======== ========= ========== ===================

Runs c3, g1 to g4 and r2 belong to release 1.1, which opens the RTL after the freeze for
register clock gating alone, under the review of its plan (rows G1 to G3 of
doc/design_review.rst). Runs h1 and h2 belong to release 1.2 (64 flows, rows F1
to F5); h1 and h3 give sign-off's slack and cell area, and h2's area
is synthesis's. Run h4 tried versions of the tree stage's pad passes on run
h1's tree database (commits 69e9242 and 728e74a hold the two that were
built); run h5 builds commit 728e74a from that database on. Run h6 is the
first build of release 1.2 from an empty build folder at one commit, run h7
its whole sign-off, and run r3 the release run of commit 71f275d.
Runs h8 to h10 belong to release 1.3 (rows H1 to H3 of doc/design_review.rst):
h8 builds commit add183b from an empty build folder, h9 tries two undo rules
of the tree stage's pad passes on h8's tree database (neither kept), and h10
is the whole sign-off of h8's build on commit fc05910, which fails on
``clk_core`` skew. Run h11 adds the stage ``eco_skew`` (commit a4d0fd5) to
h8's build, h12 is its whole sign-off on commit d4fcc77, which passes, and
r4 the release run of commit 541b4ad.
