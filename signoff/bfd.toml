# =============================================================================
# bfd.toml  Sign-off configuration of the decoder macro
# =============================================================================

include = "signoff/bfd.limits.toml"
design  = "design.json"
patience = 4

# Another run's folder can be judged with -D build=FOLDER
[vars]
build = "build/bfd"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfd_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# -----------------------------------------------------------------------------
# Scan ports in functional mode
# -----------------------------------------------------------------------------

# The scan ports idle in functional mode. Chains 0 to 6 take half a core
# cycle outside, and chain 7, on the fabric clock, takes the AHB budget in
# the SDC, which is looser still.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
