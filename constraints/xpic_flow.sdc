# the functional constraints with test_mode and scan_en left free
set ::scan_controls_free 1
source $::env(XPIC_CONSTRAINTS)/xpic_func.sdc

# scan controls
# Both sign-off modes hold test_mode and scan_en constant by case analysis, so
# their setup at the functional period is never a real path. They stay free
# here only so that shift paths get hold repair.
set_false_path -setup -from [get_ports {test_mode scan_en}]
