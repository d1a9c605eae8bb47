# ----------------------------------------------------------------------------
# ilminster_corr_eco1.toml : function sign-off of revision eco1
# ----------------------------------------------------------------------------

# The sources are the revision tree that make revision REV=eco1 builds.
include = ["signoff/ilminster_corr.limits.toml"]
design  = "build/rev/eco1/design.json"
name    = "ilminster_corr-eco1"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/ilminster_corr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/rev/eco1/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/ilminster_corr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/rev/eco1/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched after placement, so synthesis and the RTL have no chain"
