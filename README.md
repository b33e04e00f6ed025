# Ooty-FSR

Ooty-FSR is the fine-grain slot restorer of one 100G line port. It takes
fine-grain OTN service units from the demapper, keeps each client flow in its
own FIFO in two SRAM banks, and rebuilds the 100G FlexE calendar for the FlexE
shim, sending each flow at the rate that its fill level asks for. It is one
flat ASAP7 block (`fsr`) with 14 SRAM macros and 64 flows, clocked at 1.0 GHz
with two divided clocks made by clock gates and a 200 MHz AHB-Lite port.
870 register clock gates clock 97.9% of the flops that load on an enable.

<img src="doc/layout_final.png" width="160" alt="final layout by unit">

Final layout of run h1 (release 1.2 candidate, 64 flows) by unit (macros
grey, qctl green, refill red, write gearbox cyan, buffer orange, AHB unit
brown, scheduler purple, unpacker blue), drawn by `make picture` from the
final database. The routed metal is in doc/layout_routed.png, and copies are
in runs/h1_layout_*.png.

## Release 1.2: 64 flows (in progress, not signed off)

Release 1.2 sets `NUM_FLOWS` to 64, the planned figure, after register gating
brought release 1.1's 48 flows to 13% under the cell estimate. The plan's
review found five faults (rows F1 to F5 of doc/design_review.rst), and each
is fixed and covered. Ports, pins and their order, clocks, memories, latency
and the register map layout are unchanged. The RTL and specification changes
are in doc/plan.rst and doc/interface.rst: flows 48 to 63 are legal, every
FLOW and RATE word is mapped, the out-of-range flow error can no longer occur
on the 6-bit field, and a unit refused near full occupancy is a counted drop.

**State.** Run h1 (commit c3bd6c8, runs/h1_flows64.rst) built release 1.2
to the final database and views. `make signoff SIGNOFF_ARGS=--record`, whole,
on a clean checkout of commit 8352bbc with the locked limits beside it (run
h3, same build) printed

    SIGNOFF FAIL fsr (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Every other group passed, among them slack (36 items), clocks, power, ir,
drc, lvs, gatesim, equiv, mutants and goals (7 of 7). `faults` failed because
the fault `gate_output_cut` needs the project's clock report to pass on the
clean database, and that report fails: clk_core skew at SS is 90.6 ps
(228.2 to 318.8 ps) against the specification's 80 ps. Release 1.2 is
therefore not signed off and has no release commit; the project's scripts
after sign-off did not finish. Figures below are sign-off's in run h3 where
it gives them, otherwise h1's reports or the checks on the RTL at commit
5b37d0f (a local `.ci/run` on a clean clone, exit 0).

**Skew fix, in progress.** Run h1's skew is made in the tree stage: its own
estimate already read 101.4 ps, and the routed gates stay within 7.5 ps
(one standard deviation) of it. Commit 728e74a adds pad passes to the tree
stage (flow/cts_taps.tcl): a small clock buffer in front of a register gate
or a leaf buffer of ungated registers, or a move of its pad chain, for the
groups furthest from the mean, each pass judged by the spread of every
`clk_core` register clock pin. On run h1's tree database (trials of run h4,
runs/h4_gate_pads.rst) the clock report then reads 59.7 ps at SS and 54.5 ps
at FF on placement wires, with 62 pads. Run h5 builds that commit from the
tree stage on. Routed, it read 89.0 ps at SS: seven leaf buffers at the far
end of one fourth-level net of the builder's tree take their edge 50 to 55 ps
after its driver with 164 to 179 ps slews, against about 20 ps estimated.
The routed clock pass moved them, but one came 31 ps earlier than predicted
(100.4 ps). Commit 23e57aa makes that pass count the slew a move gains and
run twice; from the routed database again, run h5's clock pass then read
69.5 ps at SS (238.6 / 274.6 / 308.0 ps) and 62.4 ps at FF, crossing skew at
most 55.6 ps, and the project's clock report passed at both corners on that
database. The setup, hold (306 buffers), trim and slew passes followed (worst
register clock slew at TT 59.3 ps before the slew pass, none over 60 ps; 17
hold buffers after it); the final database and sign-off have not run yet. Figures of run h5 come from commits 728e74a (tree stage)
and 23e57aa (ECO), recorded in runs/h4_gate_pads.rst.

| target | specification | release 1.2 (run h1 unless named) | state |
|---|---|---|---|
| flows | 48 to 64, planned 64 | 64 | met |
| synthesized cells, cell area | about 47,000 cells; counts at 56 and 64 recorded | 49,766 cells, 7,430.6 um2 (45,910 at 56 flows) | recorded |
| die at 52% start, core 2:1 | at most 30,100 um2 | 123.228 x 242.460 um, 29,878 um2 | met at the floorplan |
| throughput, sustained workload (20 flows) | at least 1.5625 data blocks per cycle | 1.72 (bench, RTL) | met on RTL |
| throughput, all 64 flows active | at least 1.5625, no admitted unit lost | 1.6303, 235 units refused and counted, none lost; 508 of 512 rows held when full | met on RTL |
| latency | exactly 11 cycles | 11 (bench, RTL) | met on RTL |
| coverage of the RTL | 90% of lines and branches | 99.3% lines, 98.6% branches | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (`res_va` survives) | met |
| setup, func, worst of SS, TT, FF | no violation | +8.3 ps (sign-off, run h3) | met |
| hold, worst of all corners | no violation | +2.9 ps (sign-off, run h3) | met |
| clock slew at TT, every register clock pin | at most 60 ps, met in the tree stage | 57.3 ps worst, 0 of 12,895 pins over, on the trimmed routed database | met before the slew pass |
| clk_core skew at SS | 80 ps | 90.6 ps on the final database (project clock report); 95.9 ps before the ECO tap pass. Tree stage of commit 728e74a: 59.7 ps at SS, 54.5 ps at FF on placement wires (run h4); run h5 after the routed clock pass: 69.5 ps at SS, 62.4 ps at FF | missed in h1; final database of h5 not yet built |
| hold buffers | reported by pass with their cause | tree 882 (SS) and 2,248 (FF); ECO 666 and 69 after the slew split (735, against 1,386 in 1.1). Run h5: tree 717 and 2,040, ECO hold 306 (71 of its 322 endpoints behind write gearbox gates, against 320 of 592) | recorded; h5 also 17 after its slew split |
| gated share | at least 80% | 97.9% (11,474 of 11,717) | met |
| logic power, sustained workload | at most 21.0 mW | 17.885 mW (power 55.643 mW, run h3) | met |
| cell area, die, core aspect | locked limits | 9,083.1 um2, 29,878 um2, 2.003 (run h3) | met |
| every other release 1.0 target | met | sign-off groups above passed; crossing skew 57.3 ps at SS | met except clk_core skew |

## Releases

| release | commit | flows | sign-off | record |
|---|---|---|---|---|
| 1.0 | aeeab3e | 48 | SIGNOFF PASS, whole run (f4) and `--release` (r1) | runs/f4_closure.rst, runs/r1_release.rst |
| 1.1 | 5cb10af | 48, register clock gating | SIGNOFF PASS, whole run (g4) and `--release` (r2) | runs/g4_slew_split.rst, runs/r2_release.rst |
| 1.2 | none yet | 64 | SIGNOFF FAIL on faults (clk_core skew 90.6 ps), run h3 | runs/h1_flows64.rst |

A release is rebuilt from its own commit in a clean clone: `git checkout
COMMIT`, then `make final` for its database and views, or `make signoff` for
the whole sign-off. Each commit holds its RTL, flow and constraints. Beside
today's locked limits, release 1.0's `lock` check fails, because the
die-area goal changed after it; release 1.1's passes.

### Release 1.1 against release 1.2

Figures of 1.1 are sign-off's and the clock report's in run g4; those of 1.2
are run h1's reports, as marked.

| figure | 1.1 (run g4) | 1.2 (run h1) |
|---|---|---|
| flows | 48 | 64 |
| synthesized cells, area | 40,958, 6,109.5 um2 | 49,766, 7,430.6 um2 |
| cell area at sign-off | 8,012 um2 | 9,083.1 um2 |
| die | 117.29 x 230.58 um, 27,044 um2 | 123.228 x 242.460 um, 29,878 um2 |
| register gates (RTL, layout) | 686, 702 | 870, 1,236 before the ECO |
| power, logic power | 51.8 mW, 14.1 mW | 55.6 mW, 17.9 mW |
| setup WNS (sign-off) | +4.2 ps | +8.3 ps |
| hold WNS (sign-off) | +3.9 ps | +2.9 ps |
| clk_core insertion at SS, min / mean / max | 230.9 / 267.9 / 305.1 ps | 228.2 / 275.6 / 318.8 ps |
| clk_core skew at SS | 74.2 ps | 90.6 ps |
| worst crossing skew at SS | 51.2 ps | 57.3 ps (clk_core to clk_div2) |
| clock slew at TT | 96.3 ps before the slew pass (run g3), 53.5 ps after | 57.3 ps before the slew pass |
| copies made by the slew pass | 16 gates, 3 leaf buffers | 2 gates, 1 leaf buffer |
| hold buffers, tree stage SS / FF | 1,953 / 6,634 (rebuild of 5cb10af) | 882 / 2,248 |
| hold buffers, ECO hold / after the slew split | 1,033 / 353 | 666 / 69 |

Release 1.1's signed-off figures in full (power by kind, slack by mode and
corner, insertion, crossing skew) are in runs/g4_slew_split.rst and in the
README at commit ad1f5a5.

## Open

- Release 1.2 is not signed off: clk_core skew on run h1's final database is
  90.6 ps at SS against 80 ps (project clock report, run h3), which fails
  sign-off's `faults` group through the `gate_output_cut` fault's clean run.
  The early end is copied write gearbox word gates (46.5 ps before the
  domain mean at `u_wgear/g_entry[2].g_word[3]`) and the builder's earliest
  leaves of ungated registers, the late end the write gearbox's word and
  half-row gates. The tree stage's pad passes (commit 728e74a) bring the
  estimate to 59.7 ps; run h5, the build of that commit, has not yet reached
  the final database. The release run, `make handoff` and the project's
  scripts after sign-off did not run, and the integration notes' clock and
  power tables are still release 1.1's.
- Each ECO detailed route of run h1 stopped on pins without access
  (DRT-1231) and was run again by flow/eco_route.sh, up to four times in the
  hold pass, whose limit is five attempts. In run h5 the stops repeat exactly:
  both clock passes started from the routed database stopped on
  `u_refill/acc[374]/D` and then `u_qctl/order[3327]/SE`, pins of nets they
  had not touched. Each stop costs about ten minutes; the pins are not found
  ahead of the router.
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
  In run h5 the ECO hold pass added 306 buffers, and write gearbox gates
  capture 71 of its 322 endpoints.
- Repeatability: two clean builds of commit c3bd6c8 at 8 threads (runs h1
  and h2) are identical from synthesis to the tree stage's final database
  (synth.v, floorplan, power grid, placement, gate split, tree, taps and
  hold), and two builds of commit 728e74a from the same tree database wrote
  identical pad and hold stages. Routing and the ECO stages were not
  compared, because two detailed routes at once need about 46 GB of the
  machine's 47 and the second build was stopped each time. The placement
  difference of release 1.1 came from `optimize_mirroring`, which is no
  longer run.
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
| `make final` | register gate split at TT, clock tree, routing, the routed-database ECO (clock taps and setup at SS, hold at FF, a setup trim at SS, a clock slew split at TT with hold at FF after it), final database, GDS, SPEF and Liberty views |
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
