# Top final report setup

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# at zero, and the drop analysis of the report stops on the bump straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
