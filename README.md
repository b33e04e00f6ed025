# Ooty-FSR

Ooty-FSR is the fine-grain slot restorer of one 100G line port. It takes
fine-grain OTN service units from the demapper, keeps each client flow in its
own FIFO in two SRAM banks, and rebuilds the 100G FlexE calendar for the FlexE
shim, sending each flow at the rate that its fill level asks for. It is one
flat ASAP7 block (`fsr`) with 14 SRAM macros and 64 flows, clocked at 1.0 GHz
with two divided clocks made by clock gates and a 200 MHz AHB-Lite port.
870 register clock gates clock 97.9% of the flops that load on an enable.

<img src="doc/layout_final.png" width="160" alt="final layout by unit">

Final layout of run h11 (release 1.3, 64 flows) by unit (macros grey, qctl
green, refill red, write gearbox cyan, buffer orange, AHB unit brown,
scheduler purple, unpacker blue), drawn by `make picture` from the final
database. The routed metal is in doc/layout_routed.png, and copies are in
runs/h11_layout_*.png.

## Release 1.3: core reset against the AHB handshake (signed off)

Release 1.3 repairs three faults of release 1.2 where a core reset meets the
AHB handshake and the divider gates (rows H1 to H3 of doc/design_review.rst).
The config agent drives its own run flag to hclk and refuses every request
until hclk has seen the reset with no handshake open, so an access caught by
a core reset, or taken while the core is in reset, is answered ERROR and never
executed after it. The reset leaves the acknowledge to the handshake, so the
result words never load while hclk can still take an acknowledge (assertion
`result_hold`). `rst` holds the bank and rate RAM enables low, so the divider
edges that the reset forces take nothing through the write row and rate port
multicycles (`make forced-edges`). Ports, clocks, memories, latency and the
register map are unchanged. After a core reset, core registers are served
again for every access whose address phase comes more than 66 ns (13.2 hclk
cycles) after e2 of the release (doc/interface.rst, Resets).

**State.** Run h8 (runs/h8_reset_agent.rst) built the RTL of commit add183b
from an empty build folder; its sign-off (run h10) failed on `clk_core` skew,
86.1 ps at SS against the specification's 80 ps. The slew pass after the
routed clock pass had given 3 sinks of `u_refill/g_flow[17].u_icg_inc_a` to a
copy of the gate, `slew_split_0`, on the same net, and the copy clocked them
43.9 ps before the mean; the slew pass judges a split by slew alone. Commit
a4d0fd5 adds the stage `eco_skew` (flow/eco_skew.sh): the routed clock pass
again on the split's database, in two rounds, then a hold pass at FF. Run h11
(runs/h11_eco_skew.rst) is `make final` at that commit on run h8's build, and
read 72.8 ps at SS. `make signoff SIGNOFF_ARGS=--record` on a clean checkout
of commit d4fcc77 with that build (run h12) printed

    SIGNOFF PASS fsr: 30 passed; not applicable: antenna, rebuilt, levels, record

and every project script in the same run passed (clock report at SS, FF and
TT, scan shift, four-state, macro clocks, forced edges, gated share, reset
sweep, random starts, floorplan and scan check, SLVT share).
Commit 541b4ad, which adds run h12's runs/signoff.csv, is the release
commit; its `--release` run (SIGNOFF PASS fsr: 31 passed) and `make handoff`
are run r4 (runs/r4_release.rst). Figures below are run h12's unless named.

| figure | release 1.2 (run h7) | release 1.3 (run h12) |
|---|---|---|
| synthesized cells | 49,766 | 49,887 |
| cell area at sign-off | 9,012.9 um2 | 9,029.2 um2 |
| setup WNS, worst of every mode and corner | +9.2 ps (func SS) | +4.8 ps (func SS) |
| hold WNS, worst of every mode and corner | +7.5 ps (func FF) | +8.1 ps (func FF, clk_div2) |
| power, logic power | 55.71 mW, 17.95 mW | 55.80 mW, 18.05 mW |
| clk_core insertion at SS, min / mean / max | 237.9 / 274.5 / 308.2 ps | 248.5 / 285.5 / 321.3 ps |
| clk_core skew at SS, FF | 70.4, 63.2 ps | 72.8, 55.9 ps |
| clock slew at TT | 53.2 ps | 53.6 ps |
| worst crossing skew at SS, FF | 55.7, 41.6 ps | 64.1, 54.1 ps |
| ECO hold buffers, after the slew split, after the last clock pass | 305, 17, none | 530, 42, 30 |
| macro enables from `rst` at a forced edge, SS | none | +190.8 ps worst of 12 |
| static IR drop | 1.37% | 1.38% |

## Release 1.2: 64 flows (signed off)

Release 1.2 sets `NUM_FLOWS` to 64, the planned figure, after register gating
brought release 1.1's 48 flows to 13% under the cell estimate. The plan's
review found five faults (rows F1 to F5 of doc/design_review.rst), and each
is fixed and covered. Ports, pins and their order, clocks, memories, latency
and the register map layout are unchanged. The RTL and specification changes
are in doc/plan.rst and doc/interface.rst: flows 48 to 63 are legal, every
FLOW and RATE word is mapped, the out-of-range flow error can no longer occur
on the 6-bit field, and a unit refused for bank space is a counted drop.

**State.** Run h6 (runs/h6_rebuild.rst) built commit 515aa58 from an empty
build folder to the final database and views. `make signoff
SIGNOFF_ARGS=--record`, whole, on a clean checkout of that commit with the
locked limits beside it (run h7, same build) printed

    SIGNOFF PASS fsr: 30 passed; not applicable: antenna, rebuilt, levels, record

and every project script in the same run passed (clock report at SS, FF and
TT, scan shift, four-state, macro clocks, gated share, reset sweep, random
starts, floorplan and scan check, SLVT share). Commit 71f275d, which adds the
recorded runs/signoff.csv, is the release commit; its `--release` run and
`make handoff` are run r3 (runs/r3_release.rst). Figures below are run h7's
unless named.

**Skew fix.** Run h1's sign-off (run h3) failed on `clk_core` skew, 90.6 ps
at SS against the specification's 80 ps. The skew was made in the tree stage
(runs/h4_gate_pads.rst): the tap passes predicted each move from a net's
driver, but the far pins of long upper nets arrive up to 30 ps later with
slews over 100 ps. Commit 728e74a adds pad passes to the tree stage
(flow/cts_taps.tcl): a small clock buffer in front of a register gate or a
leaf buffer of ungated registers, or a move of its pad chain, for the groups
furthest from the mean, each pass judged by the spread of every `clk_core`
register clock pin (59.7 ps at SS on placement wires, 62 pads). Routed, far
leaves of one builder net still came 50 to 55 ps after their driver (89.0
ps); commit 23e57aa makes the routed clock pass count the slew a move gains
and run twice, which gives 69.5 ps before the later ECO passes and 70.4 ps on
the final database.

| target | specification | release 1.2 (run h7 unless named) | state |
|---|---|---|---|
| flows | 48 to 64, planned 64 | 64 | met |
| synthesized cells, cell area | about 47,000 cells; counts at 56 and 64 recorded | 49,766 cells, 7,430.6 um2 (45,910 at 56 flows) | recorded, 6% over the estimate |
| die at 52% start, core 2:1 | at most 30,100 um2 | 123.228 x 242.460 um, 29,878 um2, aspect 2.003 | met |
| throughput, sustained workload: 20 flows picked at random, each on 8 of the 160 positions placed at random, units of 8, 12 and 16 blocks (20, 20 and 60%), one unit of each flow in turn in an order shuffled every round, back to back, measured over 14,000 cycles | at least 1.5625 data blocks per cycle | 1.72 | met |
| throughput, all 64 flows active: 32 flows on 3 and 32 on 2 of the 160 positions, placed at random, units of 8, 12 and 16 blocks (20, 20 and 60%), as many units of each flow a round as it has positions, in an order shuffled every round, back to back after two 16-block units of every flow have filled the buffer, measured over 14,000 cycles | at least 1.5625, no admitted unit lost | 1.6303, 235 units refused and counted, none lost; 508 of 512 rows held when full (bench, RTL) | met on RTL |
| latency | exactly 11 cycles | 11 | met |
| coverage of the RTL | 90% of lines and branches | 99.3% lines, 98.6% branches | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (`res_va` survives) | met |
| setup, worst of every mode and corner | no violation | +9.2 ps (func, SS) | met |
| hold, worst of every mode and corner | no violation | +7.5 ps (func, FF, clk_div2) | met |
| clk_core insertion at SS | at most 350 ps | 237.9 / 274.5 / 308.2 ps | met |
| clk_core skew | at most 80 ps | 70.4 ps at SS, 63.2 ps at FF | met |
| crossing skew | at most 80 ps | 55.7 ps at SS, 41.6 ps at FF | met |
| clock slew at TT, every register clock pin | at most 60 ps | 53.2 ps worst, 12,895 pins | met |
| hold buffers | reported by pass with their cause | tree 717 (SS) and 2,040 (FF); ECO hold 305, 17 after the slew split | recorded |
| gated share | at least 80% | 97.9% (11,474 of 11,717) | met |
| logic power, sustained workload | at most 21.0 mW | 17.95 mW (power 55.71 mW) | met |
| cell area | locked limits | 9,012.9 um2 | met |

## Releases

| release | commit | flows | sign-off | record |
|---|---|---|---|---|
| 1.0 | aeeab3e | 48 | SIGNOFF PASS, whole run (f4) and `--release` (r1) | runs/f4_closure.rst, runs/r1_release.rst |
| 1.1 | 5cb10af | 48, register clock gating | SIGNOFF PASS, whole run (g4) and `--release` (r2) | runs/g4_slew_split.rst, runs/r2_release.rst |
| 1.2 | 71f275d | 64 | SIGNOFF PASS, whole run (h7) and `--release` (r3) | runs/h6_rebuild.rst, runs/r3_release.rst |
| 1.3 | 541b4ad | 64, core reset against the AHB handshake | SIGNOFF PASS, whole run (h12) and `--release` (r4) | runs/h8_reset_agent.rst, runs/h11_eco_skew.rst, runs/r4_release.rst |

A release is rebuilt from its own commit in a clean clone: `git checkout
COMMIT`, then `make final` for its database and views, or `make signoff` for
the whole sign-off. Each commit holds its RTL, flow and constraints. Beside
today's locked limits, release 1.0's `lock` check fails, because the
die-area goal changed after it; release 1.1's passes.

### Release 1.1 against release 1.2

Figures of 1.1 are sign-off's and the clock report's in run g4, those of 1.2
in run h7.

| figure | 1.1 (run g4) | 1.2 (run h7) |
|---|---|---|
| flows | 48 | 64 |
| synthesized cells, area | 40,958, 6,109.5 um2 | 49,766, 7,430.6 um2 |
| cell area at sign-off | 8,012 um2 | 9,012.9 um2 |
| die | 117.29 x 230.58 um, 27,044 um2 | 123.228 x 242.460 um, 29,878 um2 |
| register gates (RTL, layout) | 686, 702 | 870, 1,237 |
| power, logic power | 51.8 mW, 14.1 mW | 55.7 mW, 18.0 mW |
| power: macros, clock, sequential, combinational, leakage | 37.8, 4.8, 3.6, 5.6, 1.8 mW (run g3) | 37.8, 6.9, 4.0, 7.0, 1.8 mW |
| setup WNS, worst of every mode and corner | +4.2 ps | +9.2 ps (func SS; +184.8 at FF) |
| hold WNS, worst of every mode and corner | +3.9 ps (FF) | +7.5 ps (func FF; +15.5 at SS) |
| clk_core insertion at SS, min / mean / max | 230.9 / 267.9 / 305.1 ps | 237.9 / 274.5 / 308.2 ps |
| clk_core skew at SS, FF | 74.2, 58.5 ps | 70.4, 63.2 ps |
| worst crossing skew at SS, FF | 51.2, 44.7 ps | 55.7, 41.6 ps |
| clock slew at TT | 53.5 ps | 53.2 ps |
| copies made by the slew pass | 16 gates, 3 leaf buffers | 1 gate |
| hold buffers, tree stage SS / FF | 1,953 / 6,634 (rebuild of 5cb10af) | 717 / 2,040 |
| hold buffers, ECO hold / after the slew split | 1,033 / 353 | 305 / 17 |

Release 1.1's signed-off figures in full are in runs/g4_slew_split.rst and in
the README at commit ad1f5a5; release 1.2's in runs/h6_rebuild.rst and
doc/integration.rst.

## Open

- Release 1.2 keeps the faults that release 1.3
  repairs (rows H1 to H3): an access caught by a core reset can be answered
  OKAY and executed after it, a reset under a raised acknowledge reloads the
  result words while hclk samples them, and the write row and rate port
  multicycles do not hold at the divider edges that a reset forces. The
  reset sweep of `make reset-ack` fails on its RTL.
- The served-again bound after a core reset (66 ns after e2,
  doc/interface.rst, Resets) comes from a search of the run-flag handshake
  outside the repository. `make reset-ack` drives the chain of its longest
  case, a second reset of 3 to 8 edges released before hclk has seen the
  first release, with e2 at 20 places in 250 ps steps (5,100 trials,
  `make reset-ack` on commit 1d9bf9d): the latest address phase answered
  ERROR came 55.79 ns after e2 of the second release, and 3,044 trials had a
  read refused by the agent after that e2. With
  tests/cases/run_flag_clear_and.patch, one of sign-off's faults, where the
  run flag clears only while the reset and the refusal are both high, 4,980
  of these trials fail and no other trial of the sweep does. The bench never
  puts an hclk edge on a clk_core edge, so the search's chains where a
  synchronizer resolves a coinciding change late (61 ns in zero-delay
  simulation, 66 ns with either resolution) are driven by no committed test.
- The bank choice does not bound how far the two banks' free counts drift
  apart (doc/plan.rst, bandwidth budget), so a unit within its flow's 8 rows
  is sure to be admitted while `free0 + free1 >= 256 + unw + n`. A directed
  run outside the bench drove the free counts to 247 and 2. No requirement
  names this fill, and the design was not changed.
- Mutants on the RTL of release 1.3: 28 of 30 and 19 of 20 (limits 26 and
  14). Besides `res_va`, two survive that change no output in a zero-delay
  simulation: the enable of the bank 1 side macro stuck at 1 (an extra read
  whose output is never captured, and no write, since the write enable is
  separate), and qctl's counter gate enable `pop_hit[f] | commit_hit[f]`
  stuck at 1 (the counters then load their own value). No bench run can
  tell them apart; this is an argument, not a proof.
- clk_core skew at SS is 72.8 ps on release 1.3's final database (run h11)
  against 80 ps, a margin of 7.2 ps that rests on the routed clock pass's
  rounds, two after routing and two after the slew split. The tree stage
  alone leaves 95.7 ps once routed (run h8; 89.0 ps in run h6). The slew pass
  still judges a split by slew alone; the clock pass after it corrects the
  spread, and the two leaf and gate groups left at the ends (248.5 and
  321.3 ps) have no tap within 45 um that brings them closer.
- The routed clock pass (flow/eco_clock.tcl) names its pads `clkpad_eco_N`
  from 1 in every round, so a round that pads after an earlier round that
  padded would meet a name already taken and stop its stage with an error.
  It now runs four times (two rounds in `eco_clock`, two in `eco_skew`); no
  round of runs h8 or h11 made a pad, and the script was not changed.
- Each ECO detailed route of runs h1 and h5 stopped on pins without access
  (DRT-1231) on nets that no pass had touched, `u_refill/acc[374]` (D) and
  `u_qctl/order[3327]` (SE), about ten minutes a stop. Since commit
  515aa58 flow/eco_route.sh clears those two nets before the first attempt,
  and every ECO route of run h6 passed on its first attempt. The list is
  fixed by name; a new pin still costs one stop (run h8: `u_wgear/q_word[347]`
  D in the ECO hold route; the three routes of run h11's `eco_skew` stage
  passed first time), and the cause (why these pins lose their access
  point) is not known.
- The tree stage's estimate misses long nets of the builder's own tree: in
  run h5 seven leaf buffers 43 to 71 um from the driver of
  `clknet_4_3_0_clk_core_regs` took their edge 50 to 55 ps after it once
  routed, against about 20 ps estimated. The routed clock pass moves them;
  the tree stage does not yet buffer such a far cluster itself.
- In run h1, clk_core skew on the routed database was 95.9 ps before the
  ECO's tap pass, and the write gearbox's word and half-row gates at the late
  end took most of the ECO hold pass's 666 buffers (320 of 592 endpoints),
  because their data come from ungated registers that are clocked earlier.
  The tap passes had hung up to 15 gates on one fifth-level net of the tree,
  whose far pins then saw 150 ps slews. The pad passes leave those taps as
  they are and balance around them; the taps themselves were not changed.
  In run h5 the ECO hold pass added 306 buffers (run h6: 305), and write gearbox gates
  capture 71 of its 322 endpoints.
- Repeatability: two clean builds of commit c3bd6c8 at 8 threads (runs h1
  and h2) are identical from synthesis to the tree stage's final database
  (synth.v, floorplan, power grid, placement, gate split, tree, taps and
  hold), and two builds of commit 728e74a from the same tree database wrote
  identical pad and hold stages. Run h6 (an empty build folder on a new
  machine) printed the same figures as run h5 in every stage up to the setup
  pass; the hold pass differs by two endpoints and one buffer, because h6
  cleared both known DRT-1231 nets before the setup pass's route. Routing and
  the ECO stages were never built twice from one commit side by side: two
  detailed routes at once need about 46 GB of the machine's 47. One ECO
  round was run twice from one database, one after the other: the first
  clock round of `eco_skew` as a trial in a scratch folder and in run h11
  made the same 6 moves and read the same spread once routed (244.4 /
  285.5 / 323.0 ps at SS); the databases were not compared.
- The 64-flow sustained run (`workload_all`) reports the rows held in the
  whole buffer, not in each bank, because the bench sees no bank. It stands
  in signoff/fsr.toml as an extra bench, since the design's bench already has
  the 12 runs that sign-off allows, so a `--release` run does not run it.
- The accumulator run depends on its seed: over seeds 1 to 30 it fails 8
  times at 64 flows, and the bench as released failed 9 of the same seeds at
  48 flows. The model cannot tell whether the tested flow's unit is admitted
  at a full FIFO. Sign-off runs seed 12.
- The two ungrouped builds of commit 1704e06 wrote their hold groups with a
  procedure that printed slack scaled by 10^12 and read the launch clock at
  the launching register's output pin. Commit c3bd6c8 fixed both, and run
  h1's reports come from the fixed procedure.
- The page-B bench's check that it found the flow count in the FLOW registers
  was seen failing once, by hand: with tests/cases/flow_registers_error.patch
  (every FLOW word answers ERROR) applied to commit 854537a, `fsr_page_b_tb`
  built by Verilator as sign-off builds its benches and run with `+seed=1`
  printed "FLOW count not found (0 registers answered OKAY)" and BENCH FAIL.
  The patch is not a sign-off fault: the design's bench fails on it as well,
  so sign-off's fault list would not show which bench caught it.
- The reset sweep crosses long core resets across one access, short ones (3
  to 8 edges) behind a pipelined CAL_B write or FLOW read, across one switch
  request and soon after a long one, and never `hresetn`.
- Mutants: `res_va` stuck at 1 (rtl/fsr_sched.sv, loop filter results)
  survives. It is read only by the `en_a` write in qctl and the `inc_a` write
  in the refill, both gated by `res_valid`. Stuck at 1, it adds writes only in
  clk_div4 cycles where the scheduler read rate page B, which put the held
  page A results (or their reset values) into `en_a` and `inc_a`. Those arrays
  are read only while page A is active or a switch to A is pending with no
  page active, and a switch to A waits for `sched_ready`, which needs
  NUM_FLOWS + 2 clk_div4 cycles of page A visits. Every entry is therefore
  rewritten with correct values before it is used, and no input sequence
  makes the mutant reach an output. This is an argument, not a proof; sign-off's
  proof does not finish on it.
- The multicycle assertions are also off for the first clk_core edge after
  every later reset, not only after the first one. That edge compares reset
  values. Since release 1.1 every assertion has a label and a fault of its
  own; the `read_wait2` fault fails 6 of the 12 bench runs, because the
  others never request a read off a `div2_last` cycle.
- The directed flush case in the `reassign` run relies on lowest-free-row
  allocation to make the lost row visible. A change of the allocation policy
  could weaken it without failing it.
- The hold ECO's repair message (RSZ-0032) counts fewer hold buffers than
  the database gains: 43 against 63 in an earlier run, 169 against 305 in run
  h6's ECO hold pass. The run records count the database
  (build/pd/reports/eco_hold_cells.txt); the cause was not looked into.
- The hand-off SDCs keep each port budget against a named register clock pin
  (`-reference_pin`), as OpenSTA's `write_sdc` writes it, and not as a
  number. A number from one corner would be wrong at the other.
- The specification's estimate is about 47,000 cells; the 64-flow netlist has
  49,766 (6% over). The locked limits plan 94,000 cells, twice the estimate,
  and are unchanged.

## Using it

The project needs the machine's OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off.

The test command is `.ci/run`. It runs `signoff run signoff/fsr.toml --only
lock,design,bench,mutants,coverage`, the reset sweep across an AHB
acknowledge (`make reset-ack`), the gated share (`make gated-share`), the flow
through placement (`make place`), `signoff run --early` on the placed
database, and the floorplan and scan check (scripts/check_floorplan.tcl).

| command | does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into build/pd |
| `make place-paths` | the watched setup paths of release 1.2 on the placed database at SS |
| `make final` | register gate split at TT, clock tree, routing, the routed-database ECO (clock taps and setup at SS, hold at FF, a setup trim at SS, a clock slew split at TT with hold at FF after it, the clock taps again in two rounds with hold at FF after them), final database, GDS, SPEF and Liberty views |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make clock-report` | routed insertion delay, skew and gated-net slew at SS and FF, and every register clock pin's slew against 60 ps at TT |
| `make check-flavours` | SLVT share of the final database |
| `make scan-shift` | shifts a pattern through all eight chains of the final netlist |
| `make four-state` | four-state simulation: no output unknown after reset |
| `make check-macro-clocks` | each macro clock pin reaches its root through buffers and the divider gates only |
| `make forced-edges` | at SS on the final wires, the bank and rate RAM enables held low by `rst` within one clk_core period, for the divider edges that a core reset forces, and the write row and rate port slack in that period |
| `make gated-share` | share of the flops that load on an enable clocked through a register gate |
| `make reset-ack` | `rst_core_n` swept across a STATUS read and a refused CAL_A write, core resets of 3 to 8 edges behind a pipelined access, across a switch request and released before hclk has seen the release before them, and the time until core registers are served again |
| `make random-start` | the testbench from random and all-ones starts with the assertions armed |
| `make signoff` | every stage to GDS, the whole sign-off, and the scripts above (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make handoff` | the hand-off views in build/handoff, and each mode's tool-written SDC read back against the netlist |
| `make picture` | the final layout pictures in doc/ |

Stages rebuild when the content of their inputs changes, not their dates.

## Layout

| folder | contents |
|---|---|
| rtl/ | the design, one module per file |
| sim/ | the project's simulation models of the three SRAM macros |
| tb/, model/ | the self-checking testbench and its reference model |
| tests/cases/ | inputs that the project's checks use |
| constraints/ | SDC by mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | plan, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
