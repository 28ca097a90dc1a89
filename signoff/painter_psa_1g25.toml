include = [
  "signoff/painter_psa.limits.toml",
  "signoff/painter_psa.common.toml",
  "signoff/painter_psa.base.toml",
  "signoff/painter_psa.goals_1g25.toml",
]
name = "painter_psa-1g25"
design = "design_1g25.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PSA_CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PSA_CORE_PERIOD_PS = "800" }
