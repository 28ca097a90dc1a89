# The 1.25 GHz grade (10 GBd a slice) of release 1.5. Power may
# rise with the clock from release 1.2's 41.31 mW at 1.125 GHz to 46.0 mW,
# so that a beat costs no more energy.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "power_mw"
max = 46.0

