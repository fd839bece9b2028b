# What CI runs, in this order: the bar self-test, the router block's frozen files, the reduced
# router through the stock flow, its sign-off, the tool on it with one reroute round, sign-off of
# the result with the bars, the planted faults and the unit tests

test: check-frozen
test: router-reduced-start router-reduced-start-signoff router-reduced-recover faults
