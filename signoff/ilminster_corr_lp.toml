# ----------------------------------------------------------------------------
# ilminster_corr_lp.toml : sign-off configuration of the lp revision
# ----------------------------------------------------------------------------

# The sources are the revision tree that make revision REV=lp builds, and
# the layout is the whole flow's on that tree, at eco2's outline and pins.
include = ["signoff/ilminster_corr_lp.limits.toml", "signoff/power_sources.toml", "signoff/block.toml"]
design  = "build/rev/lp/design.json"
name    = "ilminster_corr-lp"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/lp/ilminster_corr/synth/synth.v"
def   = "build/lp/ilminster_corr/layout/8_final.def"
gds   = "build/lp/ilminster_corr/layout/8_final.gds"
