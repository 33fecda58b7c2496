# FLOORPLAN
set utilization 0.50
set aspect_ratio 1.6
set macro_channel 8.0
set signal_layers M2-M8
set clock_layers M4-M8
