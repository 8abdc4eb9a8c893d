include = "signoff/l0tp_top.limits.toml"
design = "designs/l0tp_top.json"
# The extra-rule decks on the whole top ran past two hours, and the
# gate-level bench flattens four partition netlists into the top.
patience = 4

# The top takes the partition's views and GDS from the partition's ECO
[vars]
part_views = "build/flow/l0tp_part/eco"

# The kit update's ECO on the signed-off top (make eco-top)
[files]
synth = "build/flow/l0tp_top/synth.v"
def = "build/flow/l0tp_top/eco/final.def"
gds = "build/flow/l0tp_top/eco/final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[frozen]
start = "build/flow/l0tp_top/final.def"
# The logic kind is left out: it takes a delay cell swapped for a shorter
# one as a changed cell, and equiv proves the netlist against synthesis.
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "eco_changed_percent"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 5.0

[[mode]]
name = "func"
sdc = ["constraints/l0tp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l0tp_top.shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "exp_ts_reset"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "exp_burst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's whole run on its ECO layout
[[macro]]
name = "l0tp_part"
report = "build/signoff/l0tp_part_eco/report.json"
lef = "$part_views/l0tp_part.lef"
gds = "$part_views/final.gds"
lib = { slow = "$part_views/l0tp_part_slow.lib", typical = "$part_views/l0tp_part_typ.lib", fast = "$part_views/l0tp_part_fast.lib" }

[[allow]]
what = "latch"
names = ["u_cfg_regs.*_latch.*", "u_event_store.*_latch.*"]
reason = "the configuration store and the event store are latch arrays"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "exp_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer on each clock that they clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_exp_timer.ts_toggle", "u_exp_timer.start_toggle", "u_exp_timer.end_toggle", "u_exp_timer.time_gray"]
reason = "event toggles and the Gray-coded experiment time, each bit into its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_exp_timer.offset", "u_exp_timer.event_time"]
reason = "written with their event toggle and held for at least eight experiment cycles; loaded when a synchronized toggle changes, and the offset once more in the last cycle of the settle count after a core reset, whose result is not used before the count ends and is loaded again with the toggle if an event wrote it meanwhile"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the stitch ends the top's chains on u_part0's scan_in pins, which reach only the partition's scan flops' scan data inputs, so with scan_en held they are held too"

[power]
workload = "test=workload,seed=1"
