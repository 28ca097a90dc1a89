include = ["signoff/painter_psa.limits.toml", "signoff/painter_psa.common.toml", "signoff/painter_psa.base.toml"]
name = "painter_psa-1g25"
design = "design_1g25.json"

# The 1.25 GHz grade (10 GBd a slice) of the same routed block. Power may
# rise with the clock from release 1.2's 41.31 mW at 1.125 GHz to 46.0 mW,
# so that a beat costs no more energy.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "power_mw"
max = 46.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PSA_CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PSA_CORE_PERIOD_PS = "800" }
