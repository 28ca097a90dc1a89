include = [
  "signoff/painter_psa.limits.toml",
  "signoff/painter_psa.common.toml",
  "signoff/painter_psa.metal.toml",
  "signoff/painter_psa.goals_1g125.toml",
]
name = "painter_psa-metal"
design = "build/metal/design.json"

# Release 1.4.1, a change in metal alone on release 1.4's routed database, at
# the 1.125 GHz grade. files.synth is the patched copy's RTL synthesized with
# the project's configuration.
[files]
synth = "build/metal/flow/results/asap7/painter_psa/base/1_2_yosys.v"
odb = "build/flow/results/asap7/painter_psa/metal/6_final.odb"
gds = "build/flow/results/asap7/painter_psa/metal/6_final.gds"

# Release 1.4's four extra runs, and the EVENTS clear runs of release 1.4.1,
# on the patched bench and cases
[[extra_bench]]
top = "painter_psa_tb"
files = ["build/metal/project/tb/painter_psa_tb.sv"]
defines = { CASE_DIR = '"build/metal/project/tests/cases"' }
timescale = "1ns/1ps"
plusargs = ["+test=tie7", "+test=tie63", "+test=slip", "+test=gaps"]

[[extra_bench]]
top = "painter_psa_tb"
files = ["build/metal/project/tb/painter_psa_tb.sv"]
defines = { CASE_DIR = '"build/metal/project/tests/cases"' }
timescale = "1ns/1ps"
plusargs = ["+test=evclearall", "+test=evclearone", "+test=evclearedge", "+test=evclearsat"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PSA_CORE_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PSA_CORE_PERIOD_PS = "889" }
