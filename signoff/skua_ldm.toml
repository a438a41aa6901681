include = "signoff/skua_ldm.common.toml"

# The kit's extra DRC rules took 16 min on the top of 38,800 cells (run
# top-extra-1), so the whole run keeps them. A release run of this size
# leaves them out.
[decks]
extra_rules = true

# Spares take free sites of the routed layout after the hold ECO, and every
# cell of it stays in place. Fill is placed after the spares.
[frozen]
start = "build/skua_ldm/eco/skua_ldm_eco.def"
keep = ["placement", "pins", "outline"]
