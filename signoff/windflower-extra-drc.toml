# The kit's extra DRC rules on the GDS, with --only drc and an output folder of their own (make drc-extra);
# everything else is as in the main configuration.
include = ["signoff/windflower.limits.toml", "signoff/windflower-common.toml"]
name = "windflower-extra-drc"

[decks]
extra_rules = true
