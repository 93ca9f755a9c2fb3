# The platform estimates clock wires at 51 ohm/um. The tree is built on M5
# and above, which have about 19, so the stock figure overstates insertion
# delay by some 40%.
set_wire_rc -clock -layer M5
