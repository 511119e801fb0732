# Scan shift mode: both clocks at 100 MHz, scan_en and test_mode high
set fms_mode shift
source [file join [file dirname [info script]] cottonwood_fms.sdc]
