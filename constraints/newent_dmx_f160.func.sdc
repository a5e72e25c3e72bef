set core_period 6.25
set reg_period 40.0

# functional mode holds scan_en and scan_mode low
set test_mode 0

source [file join [file dirname [info script]] newent_dmx.sdc]
