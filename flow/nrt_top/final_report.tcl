# Resistance of the mesh layers for the final report's drop analysis

# The platform gives M8 and M9 none, which stops the analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
