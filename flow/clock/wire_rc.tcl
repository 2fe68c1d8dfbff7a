# Clock wire estimate for the tree builder

# The platform takes clock wires at 51 ohm/um. The tree's long runs go on M5
# (19 ohm/um), so the builder sizes them with that layer's resistance.
set_wire_rc -clock -layer M5
