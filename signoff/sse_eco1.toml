include = "signoff/sse_eco1.limits.toml"
design = "design_eco1.json"

[files]
synth = "build/sse_eco1/1_synth.v"
odb = "build/sse_eco1/6_final.odb"
gds = "build/sse_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# seven-layer copy written by flow/platform.tcl
[platform]
lef = [
  "build/platform/lef/asap7_tech_1x_201209.lef",
  "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[sim]
models = ["tb/models/ICGx2_ASAP7_75t_L.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow"

# hand-off views of the ECO block committed under views_eco1/ (written by flow/views.tcl, copied by
# make eco1-update-views); those of the release block stay in views/
[[rebuilt]]
committed = "views_eco1/*.lef"
built = "build/sse_eco1/views/*.lef"

[[rebuilt]]
committed = "views_eco1/*.lib"
built = "build/sse_eco1/views/*.lib"

# the ECO block against the routed block of release 1.0.1; the change adds no register, so
# the clock tree is kept as well
[frozen]
start = "build/sse/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_compare.u_return.rd_flush", "u_compare.u_return.rd_gray", "u_compare.u_return.wr_flush", "u_compare.u_return.wr_gray", "u_ingress.u_fifo.rd_flush", "u_ingress.u_fifo.rd_gray", "u_ingress.u_fifo.wr_flush", "u_ingress.u_fifo.wr_gray", "u_link_regs.ring_ack", "u_regs.ring_ack", "u_ring.core_req", "u_ring.link_req"]
reason = "Gray pointers and flush flags of the two-clock FIFOs, and the toggle handshakes of the register ring, each through a two-flop sse_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_last"]
reason = "reset port, asserted asynchronously and released through the two-flop reset synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.stage_first", "u_link_reset.stage_last"]
reason = "reset port, asserted asynchronously and released through the two-flop reset synchronizer of the link domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_first", "u_ring_reset.stage_last"]
reason = "reset port, asserted asynchronously and released through the two-flop reset synchronizer of the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.side_column", "u_compare.u_return.side_column"]
to = ["u_ingress.u_fifo.rd_side", "u_compare.u_return.rd_side"]
reason = "FIFO side bits held in write-side flops and read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.word"]
reason = "ring request word held from the request toggle until its acknowledge, and taken in the core and link domains only behind the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_link_regs.ring_read_data", "u_regs.ring_read_data"]
to = ["u_ring.word"]
reason = "read data held from the acknowledge toggle, and taken in the ring domain only behind the synchronized acknowledge"

# the ECO's own hazards, planted for the release run
[[fault]]
name = "eco1_clear_left_out"
build = "openroad -exit -no_init tests/faults/eco1_clear_left_out.tcl"
fails = "equiv"
needs = ["build/sse_eco1/6_final.odb", "build/sse_eco1/1_synth.v"]
release = true

[[fault]]
name = "eco1_read_not_dropped"
patch = "tests/faults/eco1_read_not_dropped.patch"
fails = "bench"
release = true

# frozen figures of the ECO, bounded from trial 4 (runs/16_eco1_trial.rst) with the margins of
# the plan, "Release 1.1 ECO"
[[goal]]
figure = "cells_added"
max = 41

[[goal]]
figure = "nets_rerouted"
max = 171

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
