include = "signoff/rsq_top.limits.toml"
design = "design.json"
# the SDC audit of the top at SS took about an hour a mode, against the default time-out of 60 minutes
patience = 3

[files]
synth = "build/rsq_top/synth.v"
def = "build/rsq_top/final.def"
gds = "build/rsq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_top.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "rsq_egress"
lef = "build/rsq_egress/views/rsq_egress.lef"
gds = "build/rsq_egress/final.gds"
lib = { slow = "build/rsq_egress/views/rsq_egress_slow.lib", typical = "build/rsq_egress/views/rsq_egress_typical.lib", fast = "build/rsq_egress/views/rsq_egress_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block's reset pin, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_egress_*.scan_in"]
modes = ["func"]
reason = "scan_in has a false path in func, where scan_en is 0 by case analysis and every scan flop, the partitions' chain heads included, loads its functional input; the chains take scan_in only in shift, where it is timed with its 2 ns budget"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
