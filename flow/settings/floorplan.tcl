set site asap7sc7p5t
set utilization 0.48
# Allowed distance of the measured utilization from the target, in points
set utilization_window 1.0
set slvt_limit 32
set aspect 1.4
# Clock tree, repair and hold buffers on top of the scan netlist, as a share of its cell area
set layout_growth 0.10
set core_margin 2.0
set macro_halo 2.0
set store_channel 25.0
# Frame-store macro number m from its instance name: store m / 2, half m % 2 (0 even rows, 1 odd)
set store_name_pattern {g_macro\[(\d+)\]}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
