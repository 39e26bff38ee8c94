set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set memory_clock_buffer BUFx12f_ASAP7_75t_L
# Distance from a memory's edge to its own clock gate, just beyond the 2 um halo, in um
set memory_gate_gap 2.5
set clock_buffer_pattern {BUFx*_ASAP7_75t_L}
# Hold slack kept in hand at both corners, in ps
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Share of the slew and capacitance limits kept free in repair after hold cells go in, in percent
set slew_margin 10
