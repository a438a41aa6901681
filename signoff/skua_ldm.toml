include = "signoff/skua_ldm.common.toml"

# The kit's extra DRC rules took 16 min on the top of 38,800 cells (run
# top-extra-1), so the whole run keeps them. A release run of this size
# leaves them out.
[decks]
extra_rules = true

# The spares and decap stand in the layout from placement and from before
# the global route, so the final stage adds the fill alone to the layout of
# the hold ECO.
[frozen]
start = "build/skua_ldm/eco/skua_ldm_eco.def"
keep = ["placement", "pins", "outline"]
