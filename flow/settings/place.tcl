set signal_layers M2-M7
set place_density 0.62
# Syndrome loop registers, for the loop reports
set ring_flops {u_engine.u_ring.g_position*}
set flip_flops {u_engine.g_vote*.u_vote.flips*}
# Setup slack kept in hand by every repair, in ps. Without it the repair spends all slack over
# zero on area and leakage, and the routed slack is whatever the last repair happened to leave.
set setup_margin 100
