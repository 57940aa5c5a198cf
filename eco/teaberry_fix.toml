# Release 1.1's sign-off of its functional ECO, level teaberry_eco. It runs at
# 887f1c3, where it stands in signoff/ beside the files it names and
# runs/signoff.csv holds the figures of its record check. Main has no such
# level and its make signoff does not run this file.
include = "signoff/teaberry.limits.toml"
design = "design.json"

# The record check holds the fix to release 1.0's kit-update figures, which a
# functional ECO of a few hundred cells should move by less than 2%.
name = "teaberry_eco"

# about 110,000 cells after the clock tree and repair
patience = 3

# -D kit_update=FOLDER starts from another build of release 1.0's kit update,
# such as a kept build of run 12 (FOLDER/results and FOLDER/kit)
[vars]
results = "build/fix/results/asap7/teaberry/fix"
kit_update = "build/rel1.0/build/eco"

# The function changes, so equivalence is proved against a resynthesis of
# this RTL.
[files]
synth = "build/fix_synth/results/asap7/teaberry/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The fix starts from release 1.0's kit-update database, whose cells and
# wiring it may change. Macros are compared by eco/check_macros.tcl.
[frozen]
start = "$kit_update/results/asap7/teaberry/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# kit corners with the raised wire capacitance of the kit update
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit_update/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit_update/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit_update/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/teaberry_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teaberry_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# clock, reset and scan ports, driven like the streams
[[timing.port]]
name = ["clk", "safety_clk", "rst_n", "safety_rst_n"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.470]
load_ff = 10

# the functional ports keep their budgets while the chains shift
[[timing.port]]
name = ["act_*", "wgt_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["fault_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
# Reserved bits that the interface fixes at 0
[[allow]]
what = "constant_output"
names = ["res_tuser[5]", "res_tuser[6]", "res_tuser[7]", "fault_data[9]", "fault_data[10]", "fault_data[11]",
    "fault_data[12]", "fault_data[13]", "fault_data[14]", "fault_data[15]"]
reason = "reserved bits of the result flags and the fault record, 0 by the interface specification"


# Synthesis merges the top bit of each fault FIFO pointer with that of its Gray code.
[[crossing]]
scheme = "synchroniser"
from = ["faults.write_gray", "faults.write_pointer[3]", "faults.read_gray", "faults.read_pointer[3]"]
reason = "Gray-coded pointers of the fault FIFO, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["faults.storage"]
to = ["faults.fault_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset, released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["safety_rst_n"]
reason = "asynchronous safety reset, released through a two-stage synchronizer in each clock domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in on the floorplan and stitched by location after global placement"

# Bumps are 16 um pads on a 50 um pitch for each rail, VDD and VSS half a
# pitch apart both ways, with a VDD row 12.5 um below the middle of the
# accumulator band and a VDD column 12.5 um west of the middle of the west SRAM
# column. Each pad feeds the M9 straps of its net that run under it, at points
# on the strap's centre line 4 um apart. scripts/bump_sources.tcl writes the
# points from the placed database, here for the 247.104 x 164.16 um outline.
[power]
workload = "test=workload"
corner = "TT"
sources.VDD = [
    ["M9", 6.760, 4.460], ["M9", 6.760, 8.460], ["M9", 6.760, 12.460], ["M9", 6.760, 50.460],
    ["M9", 6.760, 54.460], ["M9", 6.760, 58.460], ["M9", 6.760, 62.460], ["M9", 6.760, 100.460],
    ["M9", 6.760, 104.460], ["M9", 6.760, 108.460], ["M9", 6.760, 112.460], ["M9", 6.760, 150.460],
    ["M9", 6.760, 154.460], ["M9", 6.760, 158.460], ["M9", 49.960, 4.460], ["M9", 49.960, 8.460],
    ["M9", 49.960, 12.460], ["M9", 49.960, 50.460], ["M9", 49.960, 54.460], ["M9", 49.960, 58.460],
    ["M9", 49.960, 62.460], ["M9", 49.960, 100.460], ["M9", 49.960, 104.460], ["M9", 49.960, 108.460],
    ["M9", 49.960, 112.460], ["M9", 49.960, 150.460], ["M9", 49.960, 154.460], ["M9", 49.960, 158.460],
    ["M9", 93.160, 4.460], ["M9", 93.160, 8.460], ["M9", 93.160, 12.460], ["M9", 103.960, 4.460],
    ["M9", 103.960, 8.460], ["M9", 103.960, 12.460], ["M9", 93.160, 50.460], ["M9", 93.160, 54.460],
    ["M9", 93.160, 58.460], ["M9", 93.160, 62.460], ["M9", 103.960, 50.460], ["M9", 103.960, 54.460],
    ["M9", 103.960, 58.460], ["M9", 103.960, 62.460], ["M9", 93.160, 100.460], ["M9", 93.160, 104.460],
    ["M9", 93.160, 108.460], ["M9", 93.160, 112.460], ["M9", 103.960, 100.460], ["M9", 103.960, 104.460],
    ["M9", 103.960, 108.460], ["M9", 103.960, 112.460], ["M9", 93.160, 150.460], ["M9", 93.160, 154.460],
    ["M9", 93.160, 158.460], ["M9", 103.960, 150.460], ["M9", 103.960, 154.460], ["M9", 103.960, 158.460],
    ["M9", 147.160, 4.460], ["M9", 147.160, 8.460], ["M9", 147.160, 12.460], ["M9", 147.160, 50.460],
    ["M9", 147.160, 54.460], ["M9", 147.160, 58.460], ["M9", 147.160, 62.460], ["M9", 147.160, 100.460],
    ["M9", 147.160, 104.460], ["M9", 147.160, 108.460], ["M9", 147.160, 112.460], ["M9", 147.160, 150.460],
    ["M9", 147.160, 154.460], ["M9", 147.160, 158.460], ["M9", 190.360, 4.460], ["M9", 190.360, 8.460],
    ["M9", 190.360, 12.460], ["M9", 201.160, 4.460], ["M9", 201.160, 8.460], ["M9", 201.160, 12.460],
    ["M9", 190.360, 50.460], ["M9", 190.360, 54.460], ["M9", 190.360, 58.460], ["M9", 190.360, 62.460],
    ["M9", 201.160, 50.460], ["M9", 201.160, 54.460], ["M9", 201.160, 58.460], ["M9", 201.160, 62.460],
    ["M9", 190.360, 100.460], ["M9", 190.360, 104.460], ["M9", 190.360, 108.460], ["M9", 190.360, 112.460],
    ["M9", 201.160, 100.460], ["M9", 201.160, 104.460], ["M9", 201.160, 108.460], ["M9", 201.160, 112.460],
    ["M9", 190.360, 150.460], ["M9", 190.360, 154.460], ["M9", 190.360, 158.460], ["M9", 201.160, 150.460],
    ["M9", 201.160, 154.460], ["M9", 201.160, 158.460], ["M9", 244.360, 4.460], ["M9", 244.360, 8.460],
    ["M9", 244.360, 12.460], ["M9", 244.360, 50.460], ["M9", 244.360, 54.460], ["M9", 244.360, 58.460],
    ["M9", 244.360, 62.460], ["M9", 244.360, 100.460], ["M9", 244.360, 104.460], ["M9", 244.360, 108.460],
    ["M9", 244.360, 112.460], ["M9", 244.360, 150.460], ["M9", 244.360, 154.460], ["M9", 244.360, 158.460],
]
sources.VSS = [
    ["M9", 14.960, 25.460], ["M9", 14.960, 29.460], ["M9", 14.960, 33.460], ["M9", 14.960, 37.460],
    ["M9", 25.760, 25.460], ["M9", 25.760, 29.460], ["M9", 25.760, 33.460], ["M9", 25.760, 37.460],
    ["M9", 14.960, 75.460], ["M9", 14.960, 79.460], ["M9", 14.960, 83.460], ["M9", 14.960, 87.460],
    ["M9", 25.760, 75.460], ["M9", 25.760, 79.460], ["M9", 25.760, 83.460], ["M9", 25.760, 87.460],
    ["M9", 14.960, 125.460], ["M9", 14.960, 129.460], ["M9", 14.960, 133.460], ["M9", 14.960, 137.460],
    ["M9", 25.760, 125.460], ["M9", 25.760, 129.460], ["M9", 25.760, 133.460], ["M9", 25.760, 137.460],
    ["M9", 68.960, 25.460], ["M9", 68.960, 29.460], ["M9", 68.960, 33.460], ["M9", 68.960, 37.460],
    ["M9", 79.760, 25.460], ["M9", 79.760, 29.460], ["M9", 79.760, 33.460], ["M9", 79.760, 37.460],
    ["M9", 68.960, 75.460], ["M9", 68.960, 79.460], ["M9", 68.960, 83.460], ["M9", 68.960, 87.460],
    ["M9", 79.760, 75.460], ["M9", 79.760, 79.460], ["M9", 79.760, 83.460], ["M9", 79.760, 87.460],
    ["M9", 68.960, 125.460], ["M9", 68.960, 129.460], ["M9", 68.960, 133.460], ["M9", 68.960, 137.460],
    ["M9", 79.760, 125.460], ["M9", 79.760, 129.460], ["M9", 79.760, 133.460], ["M9", 79.760, 137.460],
    ["M9", 122.960, 25.460], ["M9", 122.960, 29.460], ["M9", 122.960, 33.460], ["M9", 122.960, 37.460],
    ["M9", 122.960, 75.460], ["M9", 122.960, 79.460], ["M9", 122.960, 83.460], ["M9", 122.960, 87.460],
    ["M9", 122.960, 125.460], ["M9", 122.960, 129.460], ["M9", 122.960, 133.460], ["M9", 122.960, 137.460],
    ["M9", 166.160, 25.460], ["M9", 166.160, 29.460], ["M9", 166.160, 33.460], ["M9", 166.160, 37.460],
    ["M9", 176.960, 25.460], ["M9", 176.960, 29.460], ["M9", 176.960, 33.460], ["M9", 176.960, 37.460],
    ["M9", 166.160, 75.460], ["M9", 166.160, 79.460], ["M9", 166.160, 83.460], ["M9", 166.160, 87.460],
    ["M9", 176.960, 75.460], ["M9", 176.960, 79.460], ["M9", 176.960, 83.460], ["M9", 176.960, 87.460],
    ["M9", 166.160, 125.460], ["M9", 166.160, 129.460], ["M9", 166.160, 133.460], ["M9", 166.160, 137.460],
    ["M9", 176.960, 125.460], ["M9", 176.960, 129.460], ["M9", 176.960, 133.460], ["M9", 176.960, 137.460],
    ["M9", 220.160, 25.460], ["M9", 220.160, 29.460], ["M9", 220.160, 33.460], ["M9", 220.160, 37.460],
    ["M9", 230.960, 25.460], ["M9", 230.960, 29.460], ["M9", 230.960, 33.460], ["M9", 230.960, 37.460],
    ["M9", 220.160, 75.460], ["M9", 220.160, 79.460], ["M9", 220.160, 83.460], ["M9", 220.160, 87.460],
    ["M9", 230.960, 75.460], ["M9", 230.960, 79.460], ["M9", 230.960, 83.460], ["M9", 230.960, 87.460],
    ["M9", 220.160, 125.460], ["M9", 220.160, 129.460], ["M9", 220.160, 133.460], ["M9", 220.160, 137.460],
    ["M9", 230.960, 125.460], ["M9", 230.960, 129.460], ["M9", 230.960, 133.460], ["M9", 230.960, 137.460],
]

# outline, 1.5:1 within 1%
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515

[[coverage.exclude]]
module = "drain_check"
text = ["end else if (swap_err) begin", "end else if (swap_record) begin", "if (swap_record) begin"]
reason = "swap_err rises only when a processing element's shadow weight index disagrees with the issue bus, which takes a hardware fault; no input sequence reaches the weight index record"

[[coverage.exclude]]
module = "drain_check"
text = ["end else if (rc_done) begin"]
reason = "a recompute runs for longer than the accumulator reads left in flight by the flush, so rc_done never arrives while one is outstanding"

# A fault is planted in the database itself. Under the default results that
# is signoff's throw-away copy, but a -D results folder outside the project is
# written in place, both faults into the same file: give each such run a fresh
# scratch copy of the database.
[[fault]]
name = "banned_cell"
build = "env FAULT_ODB=$results/6_final.odb openroad -no_init -exit tests/faults/banned_cell.tcl"
command = "openroad -no_init -exit -db $results/6_final.odb scripts/check_banned.tcl"
says = "1 banned of"

[[fault]]
name = "macro_moved"
build = "env FAULT_ODB=$results/6_final.odb openroad -no_init -exit eco/fault_macro_moved.tcl"
command = "env FROZEN_ODB=$kit_update/results/asap7/teaberry/eco/6_final.odb openroad -no_init -exit -db $results/6_final.odb eco/check_macros.tcl"
says = "14 of 15 macros in place FAIL"
needs = ["$kit_update/results/asap7/teaberry/eco/6_final.odb"]
