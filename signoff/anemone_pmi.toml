# ----------------------------------------------------------------------
# anemone_pmi.toml -- sign-off configuration of the anemone_pmi level
# ----------------------------------------------------------------------

include = "signoff/anemone_pmi.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/anemone_pmi.v"
odb   = "build/final/anemone_pmi.odb"
gds   = "build/final/anemone_pmi.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/anemone_pmi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/anemone_pmi_shift.sdc"]

# ----------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
