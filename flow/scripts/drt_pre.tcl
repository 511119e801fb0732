# Detailed routing

# Six rounds bound the run time. The router stops earlier once it is
# clean, and whatever it leaves stands in its report and in sign-off's
# routing check.
set ::env(DETAILED_ROUTE_END_ITERATION) 6
