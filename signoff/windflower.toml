include = ["signoff/windflower.limits.toml", "signoff/windflower-common.toml"]

# The full run leaves the kit's extra DRC rules out, as a release run does above 10,000 cells, which saves
# about an hour (run 030: 863 rules in 4,397 s with them). signoff/windflower-extra-drc.toml runs them on
# their own on the same GDS (make drc-extra).
[decks]
extra_rules = false
