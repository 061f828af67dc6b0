# Included by punelo.toml while drc_rules = "release" (its default). Above 10,000 cells a release run
# leaves the kit's extra rules out, and so does this configuration: with them the drc alone takes about
# three hours on the whole die (deck extra0, latch-up rule LU.c, single-threaded), against about one
# hour for the whole run without them. Sign-off prints a note on every run that leaves them out.
# `make drc-extra` runs them on the same GDS (-D drc_rules=extra, signoff/drc_extra.toml).
[decks]
# The own deck checks TM2.bR, TopMetal2 space beside wide lines, for which the kit's deck reports no
# marker (make drc-own-bad shows it failing on a drawn case).
own = ["signoff/rules/topmetal2_wide_space.drc"]
extra_rules = false
