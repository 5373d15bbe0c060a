# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which fits no layer of this tile. The tree leaves
# its pin on M5 and routes on M4 to M6, so it is estimated as M5.
set_wire_rc -clock -layer M5
