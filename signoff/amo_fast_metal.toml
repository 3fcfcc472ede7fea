# ----------------------------------------------------------------------
# amo_fast_metal.toml  Sign-off configuration of the metal-only revision
# ----------------------------------------------------------------------

include = "signoff/amo_fast.limits.toml"
name    = "amo_fast_metal"
design  = "build/fast_metal/design.json"

# SRAM macro with the project's own simulation model
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ======================================================================
# Netlists and layout
# ======================================================================
# The revised RTL synthesised alone, and the grade's final database with
# the netlist change on spare cells and new metal
[files]
synth = "build/fast_metal/synth/amo.v"
def   = "build/fast_metal/final/amo.def"
gds   = "build/fast_metal/final/amo.gds"

# ======================================================================
# Base layers of the grade
# ======================================================================
# The revision changes metal and vias only: the grade's cells, their places
# and fill, its clock tree and its pins stay as signed off, and the new
# logic uses spare cells and moved tie connections.
[frozen]
start  = "build/fast/final/amo.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only revision on the grade's base layers, which are on the mask set"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ======================================================================
# Modes
# ======================================================================
[[mode]]
name = "func"
sdc  = ["constraints/amo_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amo_fast_shift.sdc"]

# ======================================================================
# Power
# ======================================================================
# Each rail is fed from bump pads of about 16 um at a 50 um pitch, the
# two rails 25 um apart along x. Each source point lies on an M9 strap
# under a pad of its rail; scripts/bump_sources lists them from the DEF.
[power]
workload = "test=workload,seed=1"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
sources.VDD = [
    ["M9", 8.480, 19.330],
    ["M9", 8.480, 23.330],
    ["M9", 8.480, 27.330],
    ["M9", 8.480, 31.330],
    ["M9", 8.480, 69.330],
    ["M9", 8.480, 73.330],
    ["M9", 8.480, 77.330],
    ["M9", 8.480, 81.330],
    ["M9", 8.480, 119.330],
    ["M9", 8.480, 123.330],
    ["M9", 8.480, 127.330],
    ["M9", 8.480, 131.330],
    ["M9", 62.480, 19.330],
    ["M9", 62.480, 23.330],
    ["M9", 62.480, 27.330],
    ["M9", 62.480, 31.330],
    ["M9", 51.680, 19.330],
    ["M9", 51.680, 23.330],
    ["M9", 51.680, 27.330],
    ["M9", 51.680, 31.330],
    ["M9", 62.480, 69.330],
    ["M9", 62.480, 73.330],
    ["M9", 62.480, 77.330],
    ["M9", 62.480, 81.330],
    ["M9", 51.680, 69.330],
    ["M9", 51.680, 73.330],
    ["M9", 51.680, 77.330],
    ["M9", 51.680, 81.330],
    ["M9", 62.480, 119.330],
    ["M9", 62.480, 123.330],
    ["M9", 62.480, 127.330],
    ["M9", 62.480, 131.330],
    ["M9", 51.680, 119.330],
    ["M9", 51.680, 123.330],
    ["M9", 51.680, 127.330],
    ["M9", 51.680, 131.330],
    ["M9", 105.680, 19.330],
    ["M9", 105.680, 23.330],
    ["M9", 105.680, 27.330],
    ["M9", 105.680, 31.330],
    ["M9", 105.680, 69.330],
    ["M9", 105.680, 73.330],
    ["M9", 105.680, 77.330],
    ["M9", 105.680, 81.330],
    ["M9", 105.680, 119.330],
    ["M9", 105.680, 123.330],
    ["M9", 105.680, 127.330],
    ["M9", 105.680, 131.330],
    ["M9", 159.680, 19.330],
    ["M9", 159.680, 23.330],
    ["M9", 159.680, 27.330],
    ["M9", 159.680, 31.330],
    ["M9", 159.680, 69.330],
    ["M9", 159.680, 73.330],
    ["M9", 159.680, 77.330],
    ["M9", 159.680, 81.330],
    ["M9", 159.680, 119.330],
    ["M9", 159.680, 123.330],
    ["M9", 159.680, 127.330],
    ["M9", 159.680, 131.330],
    ["M9", 213.680, 19.330],
    ["M9", 213.680, 23.330],
    ["M9", 213.680, 27.330],
    ["M9", 213.680, 31.330],
    ["M9", 202.880, 19.330],
    ["M9", 202.880, 23.330],
    ["M9", 202.880, 27.330],
    ["M9", 202.880, 31.330],
    ["M9", 213.680, 69.330],
    ["M9", 213.680, 73.330],
    ["M9", 213.680, 77.330],
    ["M9", 213.680, 81.330],
    ["M9", 202.880, 69.330],
    ["M9", 202.880, 73.330],
    ["M9", 202.880, 77.330],
    ["M9", 202.880, 81.330],
    ["M9", 213.680, 119.330],
    ["M9", 213.680, 123.330],
    ["M9", 213.680, 127.330],
    ["M9", 213.680, 131.330],
    ["M9", 202.880, 119.330],
    ["M9", 202.880, 123.330],
    ["M9", 202.880, 127.330],
    ["M9", 202.880, 131.330],
]
sources.VSS = [
    ["M9", 35.480, 19.330],
    ["M9", 35.480, 23.330],
    ["M9", 35.480, 27.330],
    ["M9", 35.480, 31.330],
    ["M9", 35.480, 69.330],
    ["M9", 35.480, 73.330],
    ["M9", 35.480, 77.330],
    ["M9", 35.480, 81.330],
    ["M9", 35.480, 119.330],
    ["M9", 35.480, 123.330],
    ["M9", 35.480, 127.330],
    ["M9", 35.480, 131.330],
    ["M9", 78.680, 19.330],
    ["M9", 78.680, 23.330],
    ["M9", 78.680, 27.330],
    ["M9", 78.680, 31.330],
    ["M9", 78.680, 69.330],
    ["M9", 78.680, 73.330],
    ["M9", 78.680, 77.330],
    ["M9", 78.680, 81.330],
    ["M9", 78.680, 119.330],
    ["M9", 78.680, 123.330],
    ["M9", 78.680, 127.330],
    ["M9", 78.680, 131.330],
    ["M9", 132.680, 19.330],
    ["M9", 132.680, 23.330],
    ["M9", 132.680, 27.330],
    ["M9", 132.680, 31.330],
    ["M9", 132.680, 69.330],
    ["M9", 132.680, 73.330],
    ["M9", 132.680, 77.330],
    ["M9", 132.680, 81.330],
    ["M9", 132.680, 119.330],
    ["M9", 132.680, 123.330],
    ["M9", 132.680, 127.330],
    ["M9", 132.680, 131.330],
    ["M9", 186.680, 19.330],
    ["M9", 186.680, 23.330],
    ["M9", 186.680, 27.330],
    ["M9", 186.680, 31.330],
    ["M9", 175.880, 19.330],
    ["M9", 175.880, 23.330],
    ["M9", 175.880, 27.330],
    ["M9", 175.880, 31.330],
    ["M9", 186.680, 69.330],
    ["M9", 186.680, 73.330],
    ["M9", 186.680, 77.330],
    ["M9", 186.680, 81.330],
    ["M9", 175.880, 69.330],
    ["M9", 175.880, 73.330],
    ["M9", 175.880, 77.330],
    ["M9", 175.880, 81.330],
    ["M9", 186.680, 119.330],
    ["M9", 186.680, 123.330],
    ["M9", 186.680, 127.330],
    ["M9", 186.680, 131.330],
    ["M9", 175.880, 119.330],
    ["M9", 175.880, 123.330],
    ["M9", 175.880, 127.330],
    ["M9", 175.880, 131.330],
    ["M9", 229.880, 19.330],
    ["M9", 229.880, 23.330],
    ["M9", 229.880, 27.330],
    ["M9", 229.880, 31.330],
    ["M9", 229.880, 69.330],
    ["M9", 229.880, 73.330],
    ["M9", 229.880, 77.330],
    ["M9", 229.880, 81.330],
    ["M9", 229.880, 119.330],
    ["M9", 229.880, 123.330],
    ["M9", 229.880, 127.330],
    ["M9", 229.880, 131.330],
]

# ======================================================================
# Scan
# ======================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains after global placement"

# ======================================================================
# Crossings
# ======================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronisers so that the tester drives each domain reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.u_core_side.acknowledge", "u_apb.u_core_side.active_flag"]
reason = "four-phase request and acknowledge between the APB and core domains, and the core-active flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.held_*", "u_apb.u_core_side.read_data"]
reason = "the held command and the read data stay stable while the handshake flag that qualifies them changes"

# ======================================================================
# Allowed findings
# ======================================================================
[[allow]]
what   = "unread_input"
names  = ["south_req_addr[0]", "south_req_addr[1]"]
reason = "the two lowest byte-address bits lie inside a 32-bit half, which no operation divides"

[[allow]]
what   = "unread_input"
names  = [
    "apb_pwdata[3]",  "apb_pwdata[7]",  "apb_pwdata[9]",  "apb_pwdata[10]", "apb_pwdata[11]",
    "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
    "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no writable register field lies at these bits of ERR_STICKY or INJECT"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an access starts on psel alone, because after an APB reset the master can already be in its access phase; the response register places pready in the access phase"
