# The 1.125 GHz grade (889 ps) of release 1.5, whose block the flow
# closes at 800 ps for the 1.25 GHz grade. Setup
# keeps release 1.0's +9.8 ps and power release 1.2's 42.0 mW. Cell area
# may grow to release 1.1's 5,569.6 um2, 239 um2 over release 1.2, to buy
# the faster grade's speed.
[[goal]]
figure = "setup_slack_ns"
min = 0.0098

[[goal]]
figure = "power_mw"
max = 42.0

[[goal]]
figure = "cell_area_um2"
max = 5569.6

