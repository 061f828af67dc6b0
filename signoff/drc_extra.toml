# Included by punelo.toml with -D drc_rules=extra (make drc-extra): the kit's main and extra rules.
[decks]
extra_rules = true
