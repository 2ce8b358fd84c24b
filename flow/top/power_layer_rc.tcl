# Power layer resistance

# Give M8 and M9 the extraction rules' sheet resistance, since the platform leaves them at zero and PSM-0021 stops the report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
