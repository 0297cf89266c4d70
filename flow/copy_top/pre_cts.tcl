# The clock nets are estimated on M5, where the tree is routed, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
