# ----------------------------------------------------------------------
# bsf.toml: sign-off configuration of the flat block
# ----------------------------------------------------------------------

include  = "signoff/bsf.limits.toml"
design   = "design.json"
patience = 4

# The flow's build folder; another run is judged with -D build=FOLDER
[vars]
build = "build/bsf"

# ---- built files -----------------------------------------------------

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---- modes -----------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bsf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsf_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bsf_capture.sdc"]

# ---- memories --------------------------------------------------------

# The kit's behavioural models OR a write into the old word, so the
# project's own models stand in for simulation.
# The strips lie rotated, and the layout is made with a run-time abstract
# whose M4 obstruction and rails clear the pin edge (flow/strip_lef.py).
[[macro]]
name  = "fakeram7_2048x39"
lef   = "$build/lef/fakeram7_2048x39.lef"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ---- hand-off views --------------------------------------------------

[[rebuilt]]
committed = "views/bsf.lef"
built     = "$build/views/bsf.lef"

[[rebuilt]]
committed = "views/bsf_pins.rst"
built     = "$build/views/bsf_pins.rst"

[[rebuilt]]
committed = "views/bsf_ss_aged.lib"
built     = "$build/views/bsf_ss_aged.lib"

[[rebuilt]]
committed = "views/bsf_ss_aged_early.lib"
built     = "$build/views/bsf_ss_aged_early.lib"

[[rebuilt]]
committed = "views/bsf_ff.lib"
built     = "$build/views/bsf_ff.lib"

[[rebuilt]]
committed = "views/bsf_ff_early.lib"
built     = "$build/views/bsf_ff_early.lib"

[[rebuilt]]
committed = "views/bsf_func.sdc"
built     = "$build/views/bsf_func.sdc"

[[rebuilt]]
committed = "views/bsf_shift.sdc"
built     = "$build/views/bsf_shift.sdc"

[[rebuilt]]
committed = "views/bsf_capture.sdc"
built     = "$build/views/bsf_capture.sdc"

# ---- scan ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# ---- unread inputs ---------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[255]"]
reason = "bit 255 of a scalar beat is ignored, and no configuration field uses it (interface, sections 2.2 and 2.3)"

# ---- power -----------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload,seed=1"
