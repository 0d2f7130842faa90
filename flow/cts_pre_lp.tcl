# Clock tree preparation

# Estimate clock wires on M5 rather than the platform's average layer.
set_wire_rc -clock -layer M5
