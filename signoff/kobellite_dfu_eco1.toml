include = ["signoff/kobellite_dfu_eco1.limits.toml", "flow/power_sources.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/kobellite_dfu/final.def"
gds = "build/eco1/kobellite_dfu/final.gds"

# the kit ships no model for the weight macro, so all three use the project's own
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, placed where a chain passes from one clock net to another"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "flag bits [31:26] of the output beat are zero by the interface"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level"]
to = ["u_regport.u_request_sync.stage_1"]
reason = "request level of the four-phase handshake, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.acknowledge_level"]
to = ["u_regport.u_acknowledge_sync.stage_1"]
reason = "acknowledge level of the four-phase handshake, back into the register port clock"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_address", "u_regport.request_data", "u_regport.request_write"]
reason = "request fields, loaded before the request level rises and held until the acknowledge is seen; the core reads them only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_regport.response_data", "u_regport.response_error"]
reason = "read data and error leave for the host, loaded before the acknowledge level rises and held while reg_ack is high; the host samples them only once it sees reg_ack"

# memory test start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle"]
to = ["u_mbist.u_start_sync.stage_1"]
reason = "start toggle from the TAP into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
to = ["u_tap.u_done_sync.stage_1"]
reason = "memory test done, into the TAP clock"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.done", "u_mbist.pass", "u_mbist.fail_flags", "u_mbist.first_macro", "u_mbist.first_address"]
to = ["u_tap.data_shift"]
reason = "status of a finished memory test, static once done is set and captured only after the synchronized done"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage_1", "u_reset_sync_core.stage_2"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_sync_reg.stage_1", "u_reset_sync_reg.stage_2"]
modes = ["func", "bist"]
reason = "register port reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in scan the tester drives the resets straight to the registers through the synchronizers' bypass, and holds them still around each capture"



# metal only on the release 1.1 layout, rebuilt from its own commit and checked against its digests
[frozen]
start = "build/kobellite_dfu/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 1 joins spare cells that release 1.1 placed, and routes only its own nets, on M2 to M5 with pin access on M1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 30 spares' own nets and the base nets that they join, as the ECO stage lists them
[[goal]]
figure = "nets_rerouted"
max = 70

# within 5 ps of release 1.1's sign-off slacks, +40.1 ps and +10.4 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0351

[[goal]]
figure = "hold_slack_ns"
min = 0.0054

# the ECO's own faults
[[fault]]
name = "moved_base_cell"
build = "python3 tests/faults/move_base_cell.py build/kobellite_dfu/final.def"
command = "make BUILD=build/kobellite_dfu -o build/kobellite_dfu/final.def -o build/kobellite_dfu/6_1_final.v base_check"
says = "differs from the base"
needs = ["build/kobellite_dfu/final.def", "build/kobellite_dfu/6_1_final.v"]

# hand-off views of the ECO layout, committed beside the ones that make handoff writes
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco1/handoff/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/handoff/*.lib"

[[rebuilt]]
committed = "views/eco1/*_chains.txt"
built = "build/eco1/handoff/*_chains.txt"

[[rebuilt]]
committed = "views/eco1/*.stil"
built = "build/eco1/handoff/*.stil"

[[rebuilt]]
committed = "views/eco1/*_spares.txt"
built = "build/eco1/handoff/*_spares.txt"

[[fault]]
name = "eco1_clear_dropped"
patch = "tests/faults/eco1_clear_dropped.patch"
build = "make eco_sources"
fails = "bench:run/test=backpressure,seed=1"

[[fault]]
name = "unlisted_spare_on_chain"
build = "python3 tests/faults/splice_spare_flop.py build/eco1/kobellite_dfu/final.def 5"
command = "make -f tests/faults/layout_checks.mk scan_check BUILD=build/eco1/kobellite_dfu USED_SPARES=build/eco1/kobellite_dfu/spares_used.txt PIN_CPUS="
says = "passes the spare cell spare_5_flop"
needs = ["build/eco1/kobellite_dfu/final.def", "build/eco1/kobellite_dfu/spares_used.txt"]

[[fault]]
name = "used_spare_still_tied"
build = "echo spare_17_nand2 >> build/eco1/kobellite_dfu/spares_used.txt"
command = "make -B -o build/eco1/kobellite_dfu/6_1_final.odb -o build/eco1/kobellite_dfu/spare_cells.txt build/eco1/handoff/kobellite_dfu_spares.txt BUILD=build/eco1/kobellite_dfu HANDOFF=build/eco1/handoff USED_SPARES=build/eco1/kobellite_dfu/spares_used.txt PIN_CPUS= THREADS=2"
says = "spare_17_nand2 is listed as used, but every input is still tied to spare_17_tie_low"
needs = ["build/eco1/kobellite_dfu/6_1_final.odb", "build/eco1/kobellite_dfu/spare_cells.txt", "build/eco1/kobellite_dfu/spares_used.txt"]
