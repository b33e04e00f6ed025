# Ooty-FSR

Ooty-FSR is the fine-grain slot restorer of one 100G line port. It takes
fine-grain OTN service units from the demapper, keeps each client flow in its
own FIFO in two SRAM banks, and rebuilds the 100G FlexE calendar for the FlexE
shim, sending each flow at the rate that its fill level asks for. It is one
flat ASAP7 block (`fsr`) with 14 SRAM macros and 48 flows, clocked at 1.0 GHz
with two divided clocks made by clock gates and a 200 MHz AHB-Lite port.

<img src="doc/layout_final.png" width="160" alt="final layout by unit">

Final layout of release 1.1 (run g4) by unit (macros grey, qctl green, refill red, write
gearbox cyan, buffer orange, AHB unit brown, scheduler purple, unpacker
blue), drawn by `make picture` from the final database. The routed metal is
in doc/layout_routed.png. Copies are in runs/g4_layout_*.png.

Release 1.1's figures below come from run g4, the build of commit 2eb092f
(judged again unchanged at the release commit 5cb10af); release 1.0's come
from run f4, commit bb7920f.

## Release 1.1: register clock gating

Release 1.0 gated only the two divider clocks, and every register that loads
on an enable kept a feedback multiplexer. Release 1.1 opens the RTL after the
freeze for this one change, which its own design review covers (rows G1 to G3
of doc/design_review.rst): 686 register gates (`fsr_icg`, test enable on
`scan_en`, 8 to 35 flops each) now clock 9,378 of the 9,524 flops that load on
an enable (98.5%). Ports, latency, throughput and register contents are
unchanged, and the locked testbench passes unchanged on the gated RTL.

**Sign-off passes.** `make signoff SIGNOFF_ARGS=--record`, whole, on a clean
checkout of commit 2eb092f with the locked limits beside it (run g4,
runs/g4_slew_split.rst) printed

    SIGNOFF PASS fsr: 30 passed; not applicable: antenna, rebuilt, levels, record

signoff/pending was empty, and every project script passed in the same run:
the clock report at SS, FF and TT, scan shift, four-state simulation, the
macro clock check, the gated share, the reset sweep, the random-start runs,
the floorplan and scan check and the SLVT share. Run g3 before it failed only
on clock slew at TT (96.3 ps at 79 register-gate sinks, against 60 ps); the
slew pass of the ECO now splits each register clock net over 54 ps at TT with
a copy of its gate or leaf buffer, and a hold pass at FF follows it. The
project's clock report judges every register clock pin against 60 ps at TT
since then; it failed on run g3's database as sign-off did.

**Release 1.1 is commit 5cb10af.** `make signoff SIGNOFF_ARGS=--release` on
a clean checkout of it, with the locked limits beside it, printed

    SIGNOFF PASS fsr: 31 passed; not applicable: antenna, rebuilt, levels

and its scripts and `make handoff` passed (run r2, runs/r2_release.rst). The
commits after g4's checkout changed only documents, so r2 judged g4's build.

| figure | 1.0 (run f4) | 1.1 (run g4) |
|---|---|---|
| synthesized cells | 66,025 | 40,958 |
| placed cells, cell area | 60,785, 8,790 um2 | 52,243, 8,012 um2 |
| die | 122.58 x 240.84 um, 29,522 um2 | 117.29 x 230.58 um, 27,044 um2 |
| power, sustained workload | 67.8 mW | 51.8 mW |
| macros | 37.8 mW | 37.8 mW |
| clock network | 10.3 mW | 4.8 mW |
| sequential | 13.4 mW | 3.6 mW |
| combinational | 6.3 mW | 5.6 mW |
| leakage (within the above) | 1.8 mW | 1.8 mW |
| logic power (power less macros), goal at most 21.0 mW | 30.1 mW | 14.1 mW |
| setup WNS func SS / TT / FF | +7.5 / +152.1 / +191.6 ps | +4.2 / +146.8 / +185.3 ps |
| hold WNS func SS / TT / FF | +22.2 / +16.6 / +7.9 ps | +22.1 / +16.7 / +3.9 ps |
| setup WNS shift SS / TT / FF | +5,804 / +6,006 / +6,114 ps | +5,833 / +6,064 / +6,185 ps |
| hold WNS shift SS / TT / FF | +22.3 / +16.6 / +7.9 ps | +22.1 / +16.7 / +3.9 ps |
| clk_core insertion at SS, min / mean / max | 214.8 / 236.0 / 263.4 ps | 230.9 / 267.9 / 305.1 ps |
| skew at SS: clk_core, clk_div2, clk_div4 | 48.6, 30.9, 21.3 ps | 74.2, 15.8, 28.4 ps |
| clk_core skew at FF | 40.2 ps | 58.5 ps |
| worst crossing skew, SS / FF | 59.1 / 52.8 ps | 51.2 / 44.7 ps (clk_div4 to clk_core) |
| clock slew at TT (sign-off), limit 60 ps | pass | 53.5 ps |
| gated share of enable-loaded flops | 0% | 98.5% |

The 1.0 power by kind is that of a clean rebuild of release 1.0 with the same
workload and corner; the 1.0 slack and clocks are run f4's. The 1.1 clock
figures are the project's clock report on run g4's final database; the slack,
power and cell figures are sign-off's in run g4. Power by kind in run g4
rounds to run g3's (51.8 mW in all). The 1.1 design has 702 register gates in
layout: the RTL's 686 and 16 copies made by the slew pass.

**Repeatability.** Two clean builds of the same commit at 8 threads (run g3)
gave identical databases from the clock tree to the final database, netlist,
LEF and both Liberty views; the GDS and SPEF differ only in their date stamps.
The first stage that differs is placement, in the orientation of one cell
left by `optimize_mirroring`, which the clock tree stage sets back. That cause
is not fixed (Open). Release 1.1 rebuilds exactly from the clock tree on. The
slew pass and the hold pass after it (run g4) were built once; their
repeatability rests on the same pinned thread count and was not compared
between two builds.

## Release 1.0

**Sign-off passes.** `make signoff SIGNOFF_ARGS=--record` ran whole, with no
`--only`, on a clean checkout of commit bb7920f with the locked limits beside
it (run f4). Its verdict line was

    SIGNOFF PASS fsr: 30 passed; not applicable: antenna, rebuilt, levels, record

`lock` compared the locked limits, signoff/pending was empty, and the
project's scripts (clock report at SS and FF, scan shift, four-state
simulation, floorplan and scan check, SLVT share) passed in the same run. The
record is runs/f4_closure.rst.

**Release 1.0 is commit aeeab3e.** `make signoff SIGNOFF_ARGS=--release` on
a clean checkout of it, with the locked limits beside it, printed

    SIGNOFF PASS fsr: 31 passed; not applicable: antenna, rebuilt, levels

and its scripts and `make handoff` passed (run r1, runs/r1_release.rst). The
commits after f4 changed only documents, so r1 judged f4's build. Worst
crossing skew between clk_core and a divided clock is 59.1 ps at SS and
52.8 ps at FF (run f4), against 80 ps. doc/integration.rst gives the views,
the multicycle list with the fault that covers each exception, and since
release 1.1 the measured clocks and crossings of run g4; release 1.0's are
summed up in runs/f4_closure.rst and given in full by doc/integration.rst at
commit aeeab3e.

**RTL freeze** is declared at commit 34c6213. Since then the RTL changed only
in its simulation assertions (armed after the first reset), which synthesis
does not read.

## Targets and results of release 1.0

SS is 0.63 V and 100 C with 5% OCV, FF is used for hold. Every figure marked
(est.) rests on the SRAM macros, whose Liberty is typical only and whose
layout is an abstract. All figures are from run f4 (commit bb7920f), release
1.0; release 1.1's figures are in its own table above.

| target | specification | measured | state |
|---|---|---|---|
| throughput, sustained workload | at least 1.5625 data blocks per cycle | 1.7271 | met |
| latency, position to block | exactly 11 cycles | 11, every burst | met |
| setup, func, routed | no violation at SS, TT, FF | worst +7.5 ps (SS), TNS 0 (est.) | met |
| hold, func, routed | no violation at SS, TT, FF | worst +7.9 ps (FF), TNS 0 (est.) | met |
| setup and hold, shift | no violation | setup +5.8 ns (SS), hold +7.9 ps (FF) | met |
| insertion delay, clk_core, SS | 350 ps | 236 ps mean, 263 ps max | met |
| insertion delay, divided clocks, SS | 420 ps | clk_div2 233 ps, clk_div4 257 ps max | met |
| skew within each domain, SS | 80 ps | clk_core 48.6, clk_div2 30.9, clk_div4 21.3 ps | met |
| skew clk_core to divided clocks at crossing flops | 80 ps | 59.1 ps SS, 52.8 ps FF | met |
| port registers near the mean arrival | signoff clocks check | pass | met |
| slew, capacitance | Liberty's limits | pass | met |
| SLVT share | at most 25% of cells | 2.3% (1,368 of 60,785) | met |
| outline | twice as tall as wide, 52% at start | core 118.26 x 236.52 um (aspect 2.0), die 122.58 x 240.84 um (29,522 um2), 56% routed | met |
| signal layers | M1 to M7 | nothing above M7 | met |
| static IR drop | 3% per rail | 9.8 mV, 1.40% (est.) | met |
| power | estimate | 67.8 mW (est.) | recorded |
| DRC, LVS | no marker | pass (est. around the macros) | met |
| coverage of the RTL | 90% of lines and branches | 99.8% lines, 99.0% branches | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | met |
| bench on netlists | every run on synthesized and final netlists | 12 of 12 on both (24 items) | met |
| cells | about 47,000 (estimate); planned 66,025 | 66,025 synthesized at 48 flows, 60,785 placed | met against the corrected plan |

The specification's cell figure was an estimate made before the design
review. The planned size is corrected to the measured 66,025 cells at 48
flows, and doc/plan.rst gives it by unit with the reason: the per-bank free
maps and per-flow order lists in qctl and the second increment set in the
refill, which the design review called for.

## Open

- Clock slew at TT is first judged on the routed database: the clock tree
  stage sizes each register gate by its load on estimated wires and applies
  no 60 ps limit, so the slew pass mends it late, with 16 gate copies that
  the RTL does not have, and the hold pass after it adds 353 buffers. Sizing
  or splitting the gates in the clock tree stage at TT would leave the ECO
  less to do. Not done. Hold at FF is met by 3.9 ps only.
- Placement is not repeatable in one cell's orientation (`optimize_mirroring`
  in flow/place.tcl); every database from the clock tree on is. Not fixed.
- Mutants drawn on the gated RTL left three survivors beside `res_va`:
  bit 0 of flow 25's page-B increment inverted, flow 44's page-B increment
  never written, and flow 11's `acc` gate opened on any lookup of flow 11.
  The last is real, because an invalid calendar entry naming flow 11 then
  clears its accumulator. tb/fsr_page_b_tb.sv, an extra bench in
  signoff/fsr.toml, catches all three (a mutant run on a copy left only
  `res_va`). Sign-off runs extra benches for mutants and coverage but not at
  a release, so a release draw can show them again.
- The reset sweep crosses only long core resets, eight hclk phases and one
  kind of refused write (to the active page), and never `hresetn`.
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
- The hold ECO's repair message (RSZ-0032) counts 43 hold buffers where the
  database gains 63. The run records count the database.
- The hand-off SDCs keep each port budget against a named register clock pin
  (`-reference_pin`), as OpenSTA's `write_sdc` writes it, and not as a
  number. A number from one corner would be wrong at the other.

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

Release 1.0 is rebuilt from its own commit: `git checkout aeeab3e` in a clean
clone, then `make final` for its database and views, or `make signoff`. Its
flow, RTL and constraints are complete at that commit. Beside today's locked
files its `lock` check fails, because the die-area goal has changed since.

| command | does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into build/pd |
| `make final` | clock tree, routing, the routed-database ECO (clock taps and setup at SS, hold at FF, a setup trim at SS, a clock slew split at TT with hold at FF after it), final database, GDS, SPEF and Liberty views |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make clock-report` | routed insertion delay, skew and gated-net slew at SS and FF, and every register clock pin's slew against 60 ps at TT |
| `make check-flavours` | SLVT share of the final database |
| `make scan-shift` | shifts a pattern through all eight chains of the final netlist |
| `make four-state` | four-state simulation: no output unknown after reset |
| `make check-macro-clocks` | each macro clock pin reaches its root through buffers and the divider gates only |
| `make gated-share` | share of the flops that load on an enable clocked through a register gate |
| `make reset-ack` | `rst_core_n` swept across a STATUS read and a refused CAL_A write |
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
