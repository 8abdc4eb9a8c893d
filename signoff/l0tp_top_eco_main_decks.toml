include = "signoff/l0tp_top_eco.toml"
name = "l0tp_top_eco"

# The ECO top with the kit's main DRC rules alone, as at a release of over
# 10,000 cells. Each extra-rule deck runs flat on one thread, and on the top's
# GDS the longest ran for over five hours.
[decks]
extra_rules = false
