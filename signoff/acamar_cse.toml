include = "signoff/acamar_cse.limits.toml"
design = "design.json"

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
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[files]
synth = "build/synth/acamar_cse.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# the core reset: asserted at once, released through two core_clk stages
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
from = ["ahb.enable$*", "ahb.done_acknowledge$*", "ahb.reset_acknowledge$*", "ahb.table_request$*"]
reason = "fab_clk levels of the enable and of four-phase handshakes into the core"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl.status_idle$*", "ctrl.status_busy$*", "ctrl.status_draining$*", "ctrl.status_clearing$*", "ctrl.done_request$*", "ctrl.reset_request$*", "cdc.table_acknowledge$*", "reset_sync.stage_two$*"]
reason = "core_clk status levels, handshake levels and the core reset state into the fab domain"

# data held by its sender until the handshake's acknowledge
[[crossing]]
scheme = "qualified"
from = ["ahb.origin*", "ahb.table_address*", "ahb.table_write*"]
reason = "origin and table access held stable while the enable or the table request is high"

[[crossing]]
scheme = "qualified"
from = ["ctrl.done_count*", "ctrl.done_tag*", "cdc.read_hold*"]
reason = "step figures and table read data held until the fab side acknowledges"
