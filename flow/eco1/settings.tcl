# Revision 1.1 ECO settings

# x1 spares reach about 120 um within the slew limit at the slow corner
set repeater_span 90.0

# The change routes on the lower signal layers, and the upper ones stay as they are
set eco_routing_layers M2-M5
