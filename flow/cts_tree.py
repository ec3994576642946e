# ----------------------------------------------------------------------
# cts_tree.py: clock tree stage with the H-tree leaf limit
# ----------------------------------------------------------------------

import sys

from openroad import Design, Tech

# The builder stops splitting a region at a number of leaf buffers that
# only its Python options reach. At 15, upper-level buffers drive up to 14
# leaf buffers across the block (120 ps of slew at SS in run R5). With the
# SLVT tree and bounded clusters a limit of 8 spread the register clock
# arrivals over 84 ps against 107 ps at 15 (trials ctsA and ctsB).
tech   = Tech()
design = Design(tech)
limit  = int(design.evalTclString("source flow/settings.tcl; source flow/settings_route.tcl; set cts_leaf_limit"))
design.getTritonCts().getParms().setNumMaxLeafSinks(limit)
print(f"cts_tree: H-tree regions split down to {limit} leaf buffers", flush=True)

# Tcl errors do not reach Python, so the stage reports them itself
status = design.evalTclString("""
    if {[catch {source flow/cts.tcl} message]} {
        puts "Error: cts.tcl: $message"
        set cts_status failed
    } else {
        set cts_status done
    }""")
sys.exit(0 if status == "done" else 1)
