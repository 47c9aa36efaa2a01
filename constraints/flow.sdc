# functional constraints with test_mode and scan_en left free, for placement, clock tree and routing
set ::test_controls_free 1
source $::env(CONSTRAINTS_DIR)/func.sdc
