set_layer_rc -layer M8 -resistance 0
