# SCAN SHIFT MODE
set core_period 10000
set lane_period 10000
set ring_period 10000
set scan_enable timed

source [file join [file dirname [info script]] baskunchak_fec.sdc]
