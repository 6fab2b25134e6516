# M8 and M9 resistance from the extraction rules; the platform leaves them at zero, which stops
# the IR analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
