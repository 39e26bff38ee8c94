# FUNCTIONAL MODE
set core_period 1176
set lane_period 5767
set ring_period 10000
set scan_enable 0

source [file join [file dirname [info script]] baskunchak_fec.sdc]
