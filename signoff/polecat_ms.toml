# ============================================================================
# polecat_ms.toml -- sign-off configuration of the flat block
# ============================================================================

include = ["signoff/polecat_ms.limits.toml", "signoff/polecat_ms_bumps.toml"]
design  = "design.json"
patience = 4

# The final database by default; an earlier stage with -D layout=6_place,
# or a copy of a finished database and its GDS under another name.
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
gds   = "build/pnr/$layout.gds"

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
# Structure and RTL comparison
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
          "htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "AHB-Lite slave of a 4 KB region: the interconnect decodes the upper address bits, and single word transfers need no burst, protection or lock information; htrans[0] only tells SEQ from NONSEQ"

[[retimed]]
registers = ["u_steer.slot_q", "u_steer.lane_hot_q", "u_steer.fits_q", "e_uop_q", "d2_simple_uop"]
reason    = "synthesis renames bits of the steering unit's two-dimensional slot, lane and fit arrays under flat indices, merges equal copies of them, and drops the constant bits of the template and simple micro-op registers"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The resets are listed for the functional mode only. Shift has no reset
# bypass, and sign-off searches no crossing in a mode that only shifts.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_control.u_core_reset.sync_q", "u_control.u_core_reset_fab.sync_q"]
modes  = ["func"]
reason = "asynchronous core reset, released by reset_sync on core_clk and again on fab_clk for the fabric end"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_control.u_fab_reset.sync_q", "u_control.u_fab_reset_core.sync_q"]
modes  = ["func"]
reason = "asynchronous fabric reset, released by reset_sync on fab_clk and again on core_clk for the core end"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.req_toggle_q"]
to     = ["u_control.u_req_sync.sync_q"]
reason = "request toggle of the control-port handshake, two-flop sync_cell on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.ack_toggle_q"]
to     = ["u_control.u_ack_sync.sync_q"]
reason = "acknowledge toggle of the control-port handshake, two-flop sync_cell on fab_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_control.fab_index_q", "u_control.fab_write_q", "u_control.fab_wdata_q"]
to     = ["u_control.request_index_q", "u_control.request_write_q", "u_control.request_wdata_q"]
reason = "request held on fab_clk from the toggle until the acknowledge, captured on core_clk only when the synchronised request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_control.resp_data_q", "u_control.resp_error_q"]
to     = ["u_control.hrdata", "u_control.hresp_q", "u_control.hreadyout_q", "u_control.fab_state_q"]
reason = "response held on core_clk from the acknowledge toggle until the next request, read on fab_clk only when the synchronised acknowledge matches the request toggle"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The stuck bit goes into the queue bank model, because the store model is the kit's
[[fault]]
patch = "tests/faults/queue_bank_stuck_bit.patch"
fails = "bench:run/test=bist"

# ----------------------------------------------------------------------------
# Queue bank probe bench
# ----------------------------------------------------------------------------
# The bench again, with a probe bound into each queue macro. A macro clock
# edge without its enable, or a row written twice without a read between,
# fails the run. A write gate or enable held open costs power only and never
# shows at the ports. The probe reaches inside the design, which the bench of
# design.json may not, so it is an extra bench. Sign-off counts it for
# coverage and mutants, but not at a release.
[[extra_bench]]
top       = "polecat_ms_tb"
files     = ["tb/polecat_ms_tb.sv", "tb/queue_gate_check.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=full_load", "+test=simple_only", "+test=idle", "+test=latency",
             "+test=flush", "+test=credits", "+test=boot_patch", "+test=bist",
             "+test=core_reset", "+test=fab_reset", "+test=random +seed=1"]
