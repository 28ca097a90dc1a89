include = [
  "signoff/painter_psa.limits.toml",
  "signoff/painter_psa.common.toml",
  "signoff/painter_psa.base.toml",
  "signoff/painter_psa.goals_1g125.toml",
]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PSA_CORE_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PSA_CORE_PERIOD_PS = "889" }
