include = ["signoff/kobellite_dfu_compact.limits.toml", "flow/power_sources_compact.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/kobellite_dfu_compact/synth.v"
def = "build/kobellite_dfu_compact/final.def"
gds = "build/kobellite_dfu_compact/final.gds"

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
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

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

# the compact die's hand-off views, committed in a folder of their own beside the ones that make handoff DIE=compact
# writes from its routed layout
[[rebuilt]]
committed = "views/compact/*.lef"
built = "build/handoff_compact/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "build/handoff_compact/*.lib"

[[rebuilt]]
committed = "views/compact/*_chains.txt"
built = "build/handoff_compact/*_chains.txt"

[[rebuilt]]
committed = "views/compact/*.stil"
built = "build/handoff_compact/*.stil"

[[rebuilt]]
committed = "views/compact/*_spares.txt"
built = "build/handoff_compact/*_spares.txt"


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


# the project's own faults on the compact die's layout, each planted in a copy and caught by the check or run it names

[[fault]]
name = "weak_clock_branch"
build = "python3 tests/faults/weak_clock_buffer.py build/kobellite_dfu_compact/final.def HB1xp67"
command = "make -f tests/faults/layout_checks.mk DIE=compact clock_tree_check_func PIN_CPUS="
says = "FAIL: insertion over 350 ps"
needs = ["build/kobellite_dfu_compact/final.def", "build/kobellite_dfu_compact/6_1_final.spef", "build/handoff_compact/sdc/1000mhz/func.sdc"]

[[fault]]
name = "swapped_scan_inputs"
build = "python3 tests/faults/swap_scan_inputs.py build/kobellite_dfu_compact/final.def 0 1"
command = "make -f tests/faults/layout_checks.mk DIE=compact scan_check PIN_CPUS="
says = "without reaching scan_out[0]"
needs = ["build/kobellite_dfu_compact/final.def"]

[[fault]]
name = "bypassed_lockup"
build = "python3 tests/faults/bypass_lockup.py build/kobellite_dfu_compact/final.def scan_lockup_0_0"
command = "make -f tests/faults/layout_checks.mk DIE=compact scan_check PIN_CPUS="
says = "on different clock branches with no lockup latch"
needs = ["build/kobellite_dfu_compact/final.def"]

[[fault]]
name = "pin_on_north_edge"
build = "python3 tests/faults/pin_on_wrong_edge.py build/kobellite_dfu_compact/placed.def tap_tdo"
command = "make DIE=compact -o build/kobellite_dfu_compact/placed.def check_floorplan"
says = "FAILED  no pins on the north edge"
needs = ["build/kobellite_dfu_compact/placed.def", "build/kobellite_dfu_compact/2_1_floorplan.def"]

[[fault]]
name = "inverted_scan_hold_buffer"
build = "python3 tests/faults/invert_scan_buffer.py build/kobellite_dfu_compact/6_1_final.v"
command = "make DIE=compact -o build/checks_compact/cells.v -o build/kobellite_dfu_compact/6_1_final.v -o build/handoff_compact/kobellite_dfu_chains.txt scan_shift NETLIST=build/kobellite_dfu_compact/6_1_final.v CHAINS=build/handoff_compact/kobellite_dfu_chains.txt PIN_CPUS= SIM_THREADS=2"
says = "SCAN SHIFT FAIL"
needs = ["build/kobellite_dfu_compact/6_1_final.v", "build/handoff_compact/kobellite_dfu_chains.txt", "build/checks_compact/cells.v"]

[[fault]]
name = "stil_inversion_flipped"
build = "python3 tests/faults/flip_stil_inversion.py build/handoff_compact/kobellite_dfu.stil 3"
command = "make DIE=compact -o build/checks_compact/cells.v -o build/kobellite_dfu_compact/6_1_final.v -o build/handoff_compact/kobellite_dfu.stil stil_replay NETLIST=build/kobellite_dfu_compact/6_1_final.v STIL_VIEW=build/handoff_compact/kobellite_dfu.stil PIN_CPUS= SIM_THREADS=2"
says = "STIL REPLAY FAIL"
needs = ["build/kobellite_dfu_compact/6_1_final.v", "build/handoff_compact/kobellite_dfu.stil", "build/checks_compact/cells.v"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_masters.py build/kobellite_dfu_compact/final.def 0.36"
command = "make DIE=compact -o build/kobellite_dfu_compact/final.def cell_flavours PIN_CPUS="
says = "FAIL: SLVT cells are 36.0% of cells"
needs = ["build/kobellite_dfu_compact/final.def"]

[[fault]]
name = "spare_on_other_leaf"
build = "python3 tests/faults/spare_on_other_leaf.py build/kobellite_dfu_compact/final.def spare_0_flop"
command = "make -f tests/faults/layout_checks.mk DIE=compact scan_check PIN_CPUS="
says = "spare flop spare_0_flop is clocked from"
needs = ["build/kobellite_dfu_compact/final.def"]

[[fault]]
name = "moved_cell"
build = "python3 tests/faults/move_cell.py build/kobellite_dfu_compact/final.def"
command = "make DIE=compact -o build/kobellite_dfu_compact/final.def -o build/kobellite_dfu_compact/6_1_final.v identity_check"
says = "differs from the released layout"
needs = ["build/kobellite_dfu_compact/final.def", "build/kobellite_dfu_compact/6_1_final.v"]

[[fault]]
name = "south_pins_in_feature_channel"
build = "python3 tests/faults/south_pins_west.py build/kobellite_dfu_compact/placed.def 5.04"
command = "make DIE=compact -o build/kobellite_dfu_compact/placed.def check_floorplan"
says = "FAILED  south pins from"
needs = ["build/kobellite_dfu_compact/placed.def", "build/kobellite_dfu_compact/2_1_floorplan.def"]

[[fault]]
name = "netlist_over_both_windows"
build = "python3 tests/faults/grown_netlist.py build/kobellite_dfu_compact/2_1_floorplan.def DFFHQNx1_ASAP7_75t_R 730"
command = "make DIE=compact -o build/kobellite_dfu_compact/placed.def check_floorplan"
says = "FAILED  synthesized cells"
needs = ["build/kobellite_dfu_compact/placed.def", "build/kobellite_dfu_compact/2_1_floorplan.def"]
