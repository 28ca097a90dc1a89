# Release 1.4.1 is made in metal and vias alone on release 1.4's routed block
# (specification, Release 1.4.1 metal revision). Its start is that block as
# make rebuilds it. The change's nets are routed on M1 to M4, so M5 and above
# keep their wires, vias and fill, and only the masks of M1 to M4 and V1 to
# V3 change.
[frozen]
start = "build/flow/results/asap7/painter_psa/eco/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only revision: spare cells are reconnected, no cell is added, removed, moved or resized"

# About 22 nets change their pins (nine of spares, four held data bits, the
# clear strobe, two revision bits and the spares' tie nets); with neighbours
# that the router moves, the plan estimates 40 nets rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
