# Included by punelo.toml with -D drc_rules=extra (make drc-extra): the kit's main and extra rules.
[decks]
# The own deck checks TM2.bR, TopMetal2 space beside wide lines, for which the kit's deck reports no
# marker (make drc-own-bad shows it failing on a drawn case).
own = ["signoff/rules/topmetal2_wide_space.drc"]
extra_rules = true
