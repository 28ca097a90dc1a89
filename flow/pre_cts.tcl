# The platform's clock wire estimate (51 ohm/um) is far above M5 (19 ohm/um),
# where the trunks are routed, and would size the tree for a slower wire.
set_wire_rc -clock -layer M5
