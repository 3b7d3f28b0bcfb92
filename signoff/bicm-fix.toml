# bicm sign-off of the repair revisions
# The repair revisions hold the core reset towards the ring node in a handshake of its own, so their crossings differ
# from those of the other revisions. What differs between the two revisions stands in the revision's own file.
include = ["signoff/bicm.limits.toml", "signoff/bicm-$rev.toml"]
name = "bicm-$rev"

[vars]
rev = "base-fix"
build = "build/bicm"

[files]
def = "$build/layout/results/asap7/bicm/$rev/6_final.def"
gds = "$build/layout/results/asap7/bicm/$rev/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bicm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bicm_shift.sdc"]

# memories with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cfg_ack", "u_ring.cfg_req"]
reason = "four-phase request and acknowledge of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.sync_stage[*].flop"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring.ring_rst"]
modes = ["func"]
reason = "the ring's synchronized reset, seen by the core to abandon a transfer that cannot finish"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.reset_to_ring", "u_core_reset_ring_sync.sync_stage[1].flop"]
reason = "four-phase handshake of the core reset with the ring node: the held reset into the ring's two-flop synchronizer, and the ring's copy back into a two-flop synchronizer of the core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cfg_rdata"]
to = ["u_ring.read_data"]
reason = "read data held in the core until the acknowledge, taken by the ring only with a synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_we", "u_ring.cfg_wdata", "u_ring.cfg_addr"]
to = ["u_cfg.access_wdata", "u_cfg.access_we", "u_cfg.access_addr"]
reason = "address, data and write flag held in the ring during a request, taken by the core only with a synchronized request"
