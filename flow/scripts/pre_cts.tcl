# Clock wire estimate

# Estimate clock wires on the tree's own layer, since the platform's figure is
# that of a thin layer and overstates the tree's delay two and a half times.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
