# ============================================================================
# polecat_ms.toml -- sign-off configuration of the flat block
# ============================================================================

include = ["signoff/polecat_ms.limits.toml", "signoff/polecat_ms_bumps.toml"]
design  = "design.json"
patience = 4

# The final database by default; an earlier stage with -D layout=6_place.
# The power workload is the full-load run; -D selects idle or simple_only.
[vars]
layout      = "final"
power_run   = "test=full_load"
power_from  = "workload_from_ns"
power_to    = "workload_to_ns"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/polecat_ms.v"
odb   = "build/pnr/$layout.odb"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# The kit's model of the 1R1W macro has the ports of the single-port one
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"
