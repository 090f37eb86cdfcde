# Clock tree preparation

# Estimate clock wires as M5, where the tree is routed. The platform's average of the stack is
# about 2.7 times M5's resistance and makes the tree buffer far more often than it needs to.
set_wire_rc -clock -layer M5
