# Release 1.1: the range guard, made as a functional ECO on the 1.0 layout
include = ["signoff/acamar_cse.limits.toml", "signoff/acamar_cse_eco.frozen.toml"]
name = "acamar_cse_eco"
design = "build/eco/design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# sustained workload, from the first atom taken to the last grid word
# The run is named by its whole plusargs, since each 1.1 run also names the
# copy's case folder.
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[files]
synth = "build/eco/synth/acamar_cse.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# the ECO against the final 1.0 database
# Start cells keep their places and the clock tree its cells; the new
# registers are sinks on leaves of the released tree. The removed cells are
# listed in the included file, which the ECO stage writes.
[frozen]
start = "build/flow/6_final.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

# the core reset: asserted at once, released through two core_clk stages
# The synchronizer's output is the synchronous reset of the core's control
# registers and opens every core clock gate, so its assertion reaches them
# without a synchronizer, as the plan intends. Its release reaches them
# through the two stages, which the reset entry below checks.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["atom_in.*", "ctrl.*", "cdc.armed", "cdc.issued", "cdc.table_acknowledge", "weight.*", "tensor.*", "g_lane*", "route.*", "g_bank*.grid_bank.stage*", "drain.*", "gaussian_table.host_done", "*_clock_gate.gate.ENA"]
modes = ["func"]
reason = "reset assertion: the synchronizer's output falls with core_rst_n and drives the control registers' synchronous reset and the clock gates' enables; a reset lasts at least four core_clk cycles with the clock running, so every register has settled to its reset value before the synchronous release. Registers alone are listed: the table and grid macros have no reset, so the reset check holds their pins to paths from registers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset from outside the block, released by the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift, and the tester drives the reset on the shift clock"

# handshake levels, each into its own two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["ahb.enable_level$*", "ahb.discard_request$*", "ahb.reset_mark$*", "ahb.done_acknowledge$*", "ahb.reset_acknowledge$*", "ahb.table_request$*"]
reason = "fab_clk levels of the enable, of the fab reset mark and of four-phase handshakes into the core"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl.status_idle$*", "ctrl.status_busy$*", "ctrl.status_draining$*", "ctrl.status_clearing$*", "ctrl.status_discarding$*", "ctrl.discard_acknowledge$*", "ctrl.done_event.request$*", "ctrl.reset_event.request$*", "cdc.table_acknowledge$*", "cdc.reset_mark_sync.stage_two$*", "reset_sync.stage_two$*"]
reason = "core_clk status levels, handshake levels, the echo of the fab reset mark and the core reset state into the fab domain"

# data held by its sender until the handshake's acknowledge
[[crossing]]
scheme = "qualified"
from = ["ahb.table_address*", "ahb.table_write*"]
reason = "table access held stable while the table request is high"

[[crossing]]
scheme = "qualified"
from = ["ctrl.done_count*", "ctrl.done_tag*", "ctrl.done_drops*", "cdc.read_hold*"]
reason = "step figures, the step's drop count among them, and table read data held until the fab side acknowledges"

# scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the clock gates' scan enables are added after synthesis; the RTL ties scan_out low"

# lockup latches between the fab and core parts of a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from fab_clk to core_clk flops goes through a lockup latch on the fab clock"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register is wider than 28 bits, and the interface reads bits 31:28 as 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which a slave without bursts treats alike; the table is 28 bits wide; the range check of release 1.1 reads every integer bit of the positions"

# committed hand-off views of release 1.1, against those that make eco-views
# writes, and the removed cells' listing against the ECO stage's
[[rebuilt]]
committed = "views/release-1.1/acamar_cse.lef"
built = "build/eco/views/acamar_cse.lef"

[[rebuilt]]
committed = "views/release-1.1/acamar_cse_slow.lib"
built = "build/eco/views/acamar_cse_slow.lib"

[[rebuilt]]
committed = "views/release-1.1/acamar_cse_fast.lib"
built = "build/eco/views/acamar_cse_fast.lib"

[[rebuilt]]
committed = "signoff/acamar_cse_eco.frozen.toml"
built = "build/eco/layout/frozen.toml"

# the ECO's own figures, bounded as run record 11 derives them
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
min = 554
max = 554

[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "nets_rerouted"
max = 3550
