# Crowding on Metal2 slows detailed routing most, so global routing keeps
# most of Metal2 and half of Metal3 free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Nets to the SRAM pins detour around the macro rows, and the detailed
# routes came out with about twice the capacitance that global routing
# estimated, past the SRAMs' slew and load limits. The repair here fixes
# slew and load to half of each limit.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 50
