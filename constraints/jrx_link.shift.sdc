# ============================================================================
# jrx_link.shift.sdc  Link partition constraints, scan shift
# ============================================================================

# Every clock port carries the 25 MHz scan clock in shift
set core_period 40.0
set lane_period 40.0
source constraints/jrx_link.common.sdc

# Shift: test bypass on and scan enable asserted
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
