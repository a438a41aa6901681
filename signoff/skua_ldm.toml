include = "signoff/skua_ldm.common.toml"

# The top holds 38,800 cells over 8.5 mm2, where the kit's extra rules take
# well over an hour. They are left out as at a release, and run on their own
# from skua_ldm_extra.toml.
[decks]
extra_rules = false
