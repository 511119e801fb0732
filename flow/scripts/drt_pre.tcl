# Detailed routing

# route_3's router still cleared a fifth to a third of its markers in each
# of rounds 4 to 6, at under three minutes a round, so it gets 16 rounds.
# It stops earlier once it is clean, and whatever it leaves stands in its
# report and in sign-off's routing check.
set ::env(DETAILED_ROUTE_END_ITERATION) 16
