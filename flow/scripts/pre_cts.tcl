# Clock tree estimate on M5
# The platform estimates clock wires at 51 ohm/um, nearly three times M5's
# 19 ohm/um where the tree is routed, and the tree builder then adds levels.
set_wire_rc -clock -layer M5
