include = "signoff/skua_ldm.common.toml"

# The kit's extra DRC rules took 16 min on the top of 38,800 cells (run
# top-extra-1), so the whole run keeps them. A release run of this size
# leaves them out.
[decks]
extra_rules = true
