# ----------------------------------------------------------------------------
# ilminster_corr_eco2.toml : sign-off configuration of the eco2 revision
# ----------------------------------------------------------------------------

# The sources are the revision tree that make revision REV=eco2 builds, and
# the layout is the eco1 revision's routed database with the change laid on.
include = ["signoff/ilminster_corr.limits.toml", "signoff/power_sources.toml", "signoff/block.toml",
           "signoff/ilminster_corr_eco2_frozen.toml"]
design  = "build/rev/eco2/design.json"
name    = "ilminster_corr-eco2"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/eco2/ilminster_corr/synth/synth.v"
def   = "build/eco2/ilminster_corr/layout/8_final.def"
gds   = "build/eco2/ilminster_corr/layout/8_final.gds"
