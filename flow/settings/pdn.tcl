set strap_width 1.6
set m8_pitch 10.0
set m9_pitch 20.0
# Second M9 strap of each net, east of the first (um)
set m9_pair_step 5.0
# Free M7 columns between stacks on a memory pin under an M8 strap (about 1 um)
set memory_stack_step 4
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
