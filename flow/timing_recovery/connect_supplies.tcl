# Cells that placement and repair add join no supply net until the stored rules are applied again.
global_connect
