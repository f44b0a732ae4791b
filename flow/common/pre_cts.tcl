# clock wires go on M5 and M6, so the tree is sized for M5's resistance and not the platform's 51 ohm/um
set_wire_rc -clock -layer M5
