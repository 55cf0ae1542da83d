# M8 and M9 resistance for the drop analysis
# The platform gives the two mesh layers none, which stops the flow's own
# analysis (PSM-0021); the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
