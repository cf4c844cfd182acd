# the functional constraints with test_mode and scan_en left free
set ::scan_controls_free 1
source $::env(XPIC_CONSTRAINTS)/xpic_func.sdc
