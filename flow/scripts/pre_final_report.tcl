# Before the final report

# Give M8 and M9 the extraction rules' resistance per square, which the
# platform leaves at zero, so that the final drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
