# ----------------------------------------------------------------------
# amo_half.toml  Sign-off configuration of the half derivative
# ----------------------------------------------------------------------

include = "signoff/amo_half.limits.toml"
design  = "build/half/design.json"

# Half-depth SRAM macro with the project's own simulation model, since the
# kit's Verilog of it is an empty black box
[[macro]]
name  = "fakeram7_128x64"
model = ["half/fakeram7_128x64.v"]

# ======================================================================
# Netlists and layout
# ======================================================================
# The metal revision's RTL with 128 sets, synthesised at 850 MHz, and the
# derivative's own layout in its outline of two half-height macro rows
[files]
synth = "build/half/synth/amo.v"
def   = "build/half/final/amo.def"
gds   = "build/half/final/amo.gds"

# ======================================================================
# Modes
# ======================================================================
# The released 850 MHz constraints, with the half-depth macro's derate
[[mode]]
name = "func"
sdc  = ["constraints/amo_half_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amo_half_shift.sdc"]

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
    ["M9", 19.280, 18.140],
    ["M9", 19.280, 22.140],
    ["M9", 19.280, 26.140],
    ["M9", 19.280, 30.140],
    ["M9", 19.280, 68.140],
    ["M9", 19.280, 72.140],
    ["M9", 19.280, 76.140],
    ["M9", 19.280, 80.140],
    ["M9", 73.280, 18.140],
    ["M9", 73.280, 22.140],
    ["M9", 73.280, 26.140],
    ["M9", 73.280, 30.140],
    ["M9", 62.480, 18.140],
    ["M9", 62.480, 22.140],
    ["M9", 62.480, 26.140],
    ["M9", 62.480, 30.140],
    ["M9", 73.280, 68.140],
    ["M9", 73.280, 72.140],
    ["M9", 73.280, 76.140],
    ["M9", 73.280, 80.140],
    ["M9", 62.480, 68.140],
    ["M9", 62.480, 72.140],
    ["M9", 62.480, 76.140],
    ["M9", 62.480, 80.140],
    ["M9", 116.480, 18.140],
    ["M9", 116.480, 22.140],
    ["M9", 116.480, 26.140],
    ["M9", 116.480, 30.140],
    ["M9", 116.480, 68.140],
    ["M9", 116.480, 72.140],
    ["M9", 116.480, 76.140],
    ["M9", 116.480, 80.140],
    ["M9", 170.480, 18.140],
    ["M9", 170.480, 22.140],
    ["M9", 170.480, 26.140],
    ["M9", 170.480, 30.140],
    ["M9", 170.480, 68.140],
    ["M9", 170.480, 72.140],
    ["M9", 170.480, 76.140],
    ["M9", 170.480, 80.140],
]
sources.VSS = [
    ["M9", 46.280, 18.140],
    ["M9", 46.280, 22.140],
    ["M9", 46.280, 26.140],
    ["M9", 46.280, 30.140],
    ["M9", 35.480, 18.140],
    ["M9", 35.480, 22.140],
    ["M9", 35.480, 26.140],
    ["M9", 35.480, 30.140],
    ["M9", 46.280, 68.140],
    ["M9", 46.280, 72.140],
    ["M9", 46.280, 76.140],
    ["M9", 46.280, 80.140],
    ["M9", 35.480, 68.140],
    ["M9", 35.480, 72.140],
    ["M9", 35.480, 76.140],
    ["M9", 35.480, 80.140],
    ["M9", 89.480, 18.140],
    ["M9", 89.480, 22.140],
    ["M9", 89.480, 26.140],
    ["M9", 89.480, 30.140],
    ["M9", 89.480, 68.140],
    ["M9", 89.480, 72.140],
    ["M9", 89.480, 76.140],
    ["M9", 89.480, 80.140],
    ["M9", 143.480, 18.140],
    ["M9", 143.480, 22.140],
    ["M9", 143.480, 26.140],
    ["M9", 143.480, 30.140],
    ["M9", 143.480, 68.140],
    ["M9", 143.480, 72.140],
    ["M9", 143.480, 76.140],
    ["M9", 143.480, 80.140],
    ["M9", 197.480, 18.140],
    ["M9", 197.480, 22.140],
    ["M9", 197.480, 26.140],
    ["M9", 197.480, 30.140],
    ["M9", 186.680, 18.140],
    ["M9", 186.680, 22.140],
    ["M9", 186.680, 26.140],
    ["M9", 186.680, 30.140],
    ["M9", 197.480, 68.140],
    ["M9", 197.480, 72.140],
    ["M9", 197.480, 76.140],
    ["M9", 197.480, 80.140],
    ["M9", 186.680, 68.140],
    ["M9", 186.680, 72.140],
    ["M9", 186.680, 76.140],
    ["M9", 186.680, 80.140],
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
