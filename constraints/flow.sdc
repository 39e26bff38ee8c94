# LAYOUT FLOW
# Functional periods with scan_en timed as an input, so that shift paths get hold repair too.
set core_period 1176
set lane_period 5767
set ring_period 10000
set scan_enable timed

source [file join [file dirname [info script]] baskunchak_fec.sdc]
