# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the mesh (PSM-0021). These are the extraction rules'
# figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
