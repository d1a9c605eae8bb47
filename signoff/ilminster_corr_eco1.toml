# ----------------------------------------------------------------------------
# ilminster_corr_eco1.toml : sign-off configuration of the eco1 revision
# ----------------------------------------------------------------------------

# The sources are the revision tree that make revision REV=eco1 builds, and
# the layout is the base revision's routed database with the change laid on.
include = ["signoff/ilminster_corr.limits.toml", "signoff/power_sources.toml", "signoff/block.toml",
           "signoff/ilminster_corr_eco1_frozen.toml"]
design  = "build/rev/eco1/design.json"
name    = "ilminster_corr-eco1"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/eco1/ilminster_corr/synth/synth.v"
def   = "build/eco1/ilminster_corr/layout/8_final.def"
gds   = "build/eco1/ilminster_corr/layout/8_final.gds"
