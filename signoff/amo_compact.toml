# ----------------------------------------------------------------------
# amo_compact.toml  Sign-off configuration of the compact derivative
# ----------------------------------------------------------------------

include = "signoff/amo_compact.limits.toml"
design  = "build/compact/design.json"

# SRAM macro with the project's own simulation model
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ======================================================================
# Netlists and layout
# ======================================================================
# The metal revision's RTL synthesised at 850 MHz, and the derivative's
# own layout in its smaller outline
[files]
synth = "build/compact/synth/amo.v"
def   = "build/compact/final/amo.def"
gds   = "build/compact/final/amo.gds"

# ======================================================================
# Modes
# ======================================================================
# The released 850 MHz constraints, whose clocks and port budgets the
# derivative keeps
[[mode]]
name = "func"
sdc  = ["constraints/amo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amo_shift.sdc"]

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
    ["M9", 19.280, 13.120],
    ["M9", 19.280, 17.120],
    ["M9", 19.280, 21.120],
    ["M9", 19.280, 25.120],
    ["M9", 19.280, 63.120],
    ["M9", 19.280, 67.120],
    ["M9", 19.280, 71.120],
    ["M9", 19.280, 75.120],
    ["M9", 19.280, 113.120],
    ["M9", 19.280, 117.120],
    ["M9", 19.280, 121.120],
    ["M9", 19.280, 125.120],
    ["M9", 73.280, 13.120],
    ["M9", 73.280, 17.120],
    ["M9", 73.280, 21.120],
    ["M9", 73.280, 25.120],
    ["M9", 62.480, 13.120],
    ["M9", 62.480, 17.120],
    ["M9", 62.480, 21.120],
    ["M9", 62.480, 25.120],
    ["M9", 73.280, 63.120],
    ["M9", 73.280, 67.120],
    ["M9", 73.280, 71.120],
    ["M9", 73.280, 75.120],
    ["M9", 62.480, 63.120],
    ["M9", 62.480, 67.120],
    ["M9", 62.480, 71.120],
    ["M9", 62.480, 75.120],
    ["M9", 73.280, 113.120],
    ["M9", 73.280, 117.120],
    ["M9", 73.280, 121.120],
    ["M9", 73.280, 125.120],
    ["M9", 62.480, 113.120],
    ["M9", 62.480, 117.120],
    ["M9", 62.480, 121.120],
    ["M9", 62.480, 125.120],
    ["M9", 116.480, 13.120],
    ["M9", 116.480, 17.120],
    ["M9", 116.480, 21.120],
    ["M9", 116.480, 25.120],
    ["M9", 116.480, 63.120],
    ["M9", 116.480, 67.120],
    ["M9", 116.480, 71.120],
    ["M9", 116.480, 75.120],
    ["M9", 116.480, 113.120],
    ["M9", 116.480, 117.120],
    ["M9", 116.480, 121.120],
    ["M9", 116.480, 125.120],
    ["M9", 170.480, 13.120],
    ["M9", 170.480, 17.120],
    ["M9", 170.480, 21.120],
    ["M9", 170.480, 25.120],
    ["M9", 170.480, 63.120],
    ["M9", 170.480, 67.120],
    ["M9", 170.480, 71.120],
    ["M9", 170.480, 75.120],
    ["M9", 170.480, 113.120],
    ["M9", 170.480, 117.120],
    ["M9", 170.480, 121.120],
    ["M9", 170.480, 125.120],
]
sources.VSS = [
    ["M9", 46.280, 13.120],
    ["M9", 46.280, 17.120],
    ["M9", 46.280, 21.120],
    ["M9", 46.280, 25.120],
    ["M9", 35.480, 13.120],
    ["M9", 35.480, 17.120],
    ["M9", 35.480, 21.120],
    ["M9", 35.480, 25.120],
    ["M9", 46.280, 63.120],
    ["M9", 46.280, 67.120],
    ["M9", 46.280, 71.120],
    ["M9", 46.280, 75.120],
    ["M9", 35.480, 63.120],
    ["M9", 35.480, 67.120],
    ["M9", 35.480, 71.120],
    ["M9", 35.480, 75.120],
    ["M9", 46.280, 113.120],
    ["M9", 46.280, 117.120],
    ["M9", 46.280, 121.120],
    ["M9", 46.280, 125.120],
    ["M9", 35.480, 113.120],
    ["M9", 35.480, 117.120],
    ["M9", 35.480, 121.120],
    ["M9", 35.480, 125.120],
    ["M9", 89.480, 13.120],
    ["M9", 89.480, 17.120],
    ["M9", 89.480, 21.120],
    ["M9", 89.480, 25.120],
    ["M9", 89.480, 63.120],
    ["M9", 89.480, 67.120],
    ["M9", 89.480, 71.120],
    ["M9", 89.480, 75.120],
    ["M9", 89.480, 113.120],
    ["M9", 89.480, 117.120],
    ["M9", 89.480, 121.120],
    ["M9", 89.480, 125.120],
    ["M9", 143.480, 13.120],
    ["M9", 143.480, 17.120],
    ["M9", 143.480, 21.120],
    ["M9", 143.480, 25.120],
    ["M9", 143.480, 63.120],
    ["M9", 143.480, 67.120],
    ["M9", 143.480, 71.120],
    ["M9", 143.480, 75.120],
    ["M9", 143.480, 113.120],
    ["M9", 143.480, 117.120],
    ["M9", 143.480, 121.120],
    ["M9", 143.480, 125.120],
    ["M9", 197.480, 13.120],
    ["M9", 197.480, 17.120],
    ["M9", 197.480, 21.120],
    ["M9", 197.480, 25.120],
    ["M9", 186.680, 13.120],
    ["M9", 186.680, 17.120],
    ["M9", 186.680, 21.120],
    ["M9", 186.680, 25.120],
    ["M9", 197.480, 63.120],
    ["M9", 197.480, 67.120],
    ["M9", 197.480, 71.120],
    ["M9", 197.480, 75.120],
    ["M9", 186.680, 63.120],
    ["M9", 186.680, 67.120],
    ["M9", 186.680, 71.120],
    ["M9", 186.680, 75.120],
    ["M9", 197.480, 113.120],
    ["M9", 197.480, 117.120],
    ["M9", 197.480, 121.120],
    ["M9", 197.480, 125.120],
    ["M9", 186.680, 113.120],
    ["M9", 186.680, 117.120],
    ["M9", 186.680, 121.120],
    ["M9", 186.680, 125.120],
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
