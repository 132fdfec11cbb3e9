# layer rc of the release, with the top two layers and the clock wires set as in the flow
source $layer_rc
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer M5
