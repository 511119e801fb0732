# Detailed routing

# The global route leaves overflow for this step. Twelve rounds bound the
# run time, and whatever the router leaves stands in its report and in
# sign-off's routing check.
set ::env(DETAILED_ROUTE_END_ITERATION) 12
