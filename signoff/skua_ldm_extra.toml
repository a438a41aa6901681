# The top with the kit's extra DRC rules, for a drc run of its own:
#   signoff run signoff/skua_ldm_extra.toml --only drc --out DIR
include = "signoff/skua_ldm.common.toml"
name = "skua_ldm"

[decks]
extra_rules = true
