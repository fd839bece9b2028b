# What CI runs, in this order: unit tests and the bar self-test (from their own files), then the
# reduced router through the stock flow, its sign-off, the tool on it with one reroute round,
# sign-off of the result with the bars, and the planted faults

test: router-reduced-start router-reduced-start-signoff router-reduced-recover faults
