# ----------------------------------------------------------------------------
# ilminster_corr.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = ["signoff/ilminster_corr.limits.toml", "signoff/power_sources.toml", "signoff/block.toml"]
design  = "design.json"
name    = "ilminster_corr-base"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/ilminster_corr/synth/synth.v"
def   = "build/ilminster_corr/layout/8_final.def"
gds   = "build/ilminster_corr/layout/8_final.gds"
