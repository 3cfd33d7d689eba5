# The kit's extra DRC rules on the release GDS, run once for each release with --only drc and an output
# folder of its own (make drc-extra); everything else is as in the main configuration.
include = "signoff/windflower.toml"
name = "windflower-extra-drc"

[decks]
extra_rules = true
