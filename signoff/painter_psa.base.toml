# Release 1.5's routed block and bench, signed off at both speed grades.
[files]
synth = "build/flow/results/asap7/painter_psa/base/1_2_yosys.v"
odb = "build/flow/results/asap7/painter_psa/eco/6_final.odb"
gds = "build/flow/results/asap7/painter_psa/eco/6_final.gds"

# The bench holds twelve runs, so the rest run here, on the same bench and
# cases.
[[extra_bench]]
top = "painter_psa_tb"
files = ["tb/painter_psa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tie7", "+test=tie63", "+test=slip", "+test=gaps", "+test=evclearall",
            "+test=evclearone", "+test=evclearedge", "+test=evclearsat", "+test=marginlock"]

