# SCAN SHIFT MODE
set core_period 10000
set lane_period 10000
set ring_period 10000
set scan_shift 1

source [file join [file dirname [info script]] baskunchak_fec.sdc]
