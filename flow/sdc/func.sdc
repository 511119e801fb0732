# Functional mode: scan_en and test_mode low
set fms_mode func
source [file join [file dirname [info script]] cottonwood_fms.sdc]
