include = "signoff/fsr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pd/synth.v"
odb = "build/pd/final.odb"
gds = "build/pd/final.gds"

# GOALS
# Register clock gating must keep the logic's power at most 21.0 mW (sign-off's power
# less the macros', sustained workload, sign-off's power corner), 30% under release
# 1.0's 30.1 mW, at every flow count.
#
# Release 1.1 also held the netlist below release 1.0's 66,025 cells and 8,790.24 um2,
# the ungated netlist at the same 48 flows. Release 1.2 runs 64 flows, where the gated
# netlist is expected at about 9,200 to 9,700 um2 of cells at sign-off, so those two goals
# no longer measure the gating and are retired. The locked cell ceiling and die-area
# goal hold the size, and the counts at 48, 56 and 64 flows are in the plan.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 21.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# EXTRA BENCH
# Page B with every flow at its own odd rate, and invalid calendar entries that name a
# live flow. The locked bench leaves the page-B increments of single flows and the
# accumulator hold on an invalid entry unobserved.
[[extra_bench]]
top = "fsr_page_b_tb"
files = ["model/fsr_model.sv", "tb/fsr_page_b_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# Every flow active at the line rate, from a buffer filled to the last rows that admission
# allows. The design's bench already holds the twelve runs that sign-off takes, so this
# run stands here, where mutants and coverage run it and a release does not.
[[extra_bench]]
top = "fsr_tb"
files = ["model/fsr_model.sv", "tb/fsr_tb.sv"]
plusargs = ["+test=workload_all +seed=13"]
timescale = "1ns/1ps"

# MACROS
# The kit's models OR each write into the old word, and fakeram7_64x28 has none.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# ECO
# The routed-database ECO may only resize cells and add buffers: logic, pins and outline
# stay as routing left them.
[frozen]
start = "build/pd/route.odb"
keep = ["logic", "pins", "pin_order", "outline"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/req$*", "u_ahb/ack$*", "u_ahb/agent_run$*", "u_ahb/reset_seen$*", "u_ahb/events[*"]
reason = "AHB request and acknowledge levels, the agent's run flag and its reset-seen answer, and the sticky event bits"

[[crossing]]
scheme = "qualified"
from = ["u_ahb/command_*", "u_ahb/agent_rdata*", "u_ahb/agent_err*"]
reason = "command words change only while req is low and result words only between a request and its acknowledge, so neither moves while the other side can act on the level"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the AHB slave takes every transfer alone and grants every access, so burst type and protection carry nothing"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ transfers are served alike, and no writable register has bits above 27"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "every register is at most 28 bits wide but ID, whose bits 28, 29 and 31 are 0"

# FAULTS
# Each patch moves one multicycle enable off its qualifying edge, and the assertion of that
# exception must fail the bench.
[[fault]]
patch = "tests/cases/write_row_without_div2_last.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/read_capture_one_cycle_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fill_snapshot_in_phase_one.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/rate_port_without_div4_last.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/increment_write_in_phase_two.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/read_wait_off_div2_last.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/enable_write_in_phase_two.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/flush_stage_off_phase_three.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/scheduler_results_off_div4_edge.patch"
fails = "bench"

[[fault]]
name = "slvt_share"
build = "openroad -exit -no_init tests/cases/slvt_swap.tcl"
command = "openroad -exit -no_init scripts/check_flavours.tcl"
says = "FAILED  SLVT 40.0%"
needs = ["build/pd/final.odb"]

# Clock structure faults: one register gate's output cut from its sinks, one macro
# moved behind a register gate, and one register gate's test enable tied low.
[[fault]]
name = "gate_output_cut"
build = "sh tests/cases/cut_gate_output.tcl build/pd/final.odb build/pd/final.odb"
command = "env CLOCK_CORNER=SS openroad -exit -no_init scripts/clock_report.tcl"
says = "sinks are reached from no clock port"
needs = ["build/pd/final.odb", "build/pd/final_SS.spef", "build/pd/lib/*.lib"]

[[fault]]
name = "macro_behind_gate"
build = "sh tests/cases/macro_behind_gate.tcl build/pd/final.odb build/pd/final.odb"
command = "openroad -exit -no_init scripts/check_macro_clocks.tcl"
says = "MACRO CLOCKS FAIL 13 of 14"
needs = ["build/pd/final.odb"]

[[fault]]
name = "gate_test_enable_low"
build = "python3 tests/cases/gate_test_enable_low.py build/pd/final.v build/pd/final.v"
command = "python3 scripts/scan_shift.py build/pd/final.v"
says = "chains shift wrongly"
needs = ["build/pd/final.v"]

# A core reset under a raised acknowledge must never let an access complete OKAY with
# the wrong result. The patch puts the reset into the enable of the agent's result gate.
[[fault]]
patch = "tests/cases/agent_result_reset.patch"
command = "python3 scripts/reset_ack.py"
says = "RESET ACK FAIL"

# A core reset released before the hclk domain has seen the release before it must still let
# core registers be served again. The patch clears the agent's run flag only while the reset
# and the refusal are both high, so the flag stays high with the refusal set after such a reset.
[[fault]]
patch = "tests/cases/run_flag_clear_and.patch"
command = "python3 scripts/reset_ack.py"
says = "later than 66.000 ns"
