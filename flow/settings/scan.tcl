set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12} clk_lane {13 14} clk_ring {15}}
# Height of the bands that a chain's stripe is walked in, alternating west and east
set scan_band 5.0
set scan_out_buffer BUFx2_ASAP7_75t_L
set synchronizer_first_stage {*.meta*}
