# the tester runs both clocks at 25 MHz
set core_period 40.0
set reg_period 40.0

# shift mode holds scan_en and scan_mode high
set test_mode 1

source [file join [file dirname [info script]] newent_dmx.sdc]
