# ============================================================================
# jrx_link.mode_a.sdc  Link partition constraints, mode A
# ============================================================================

set core_period 7.272
set lane_period 14.545
source constraints/jrx_link.common.sdc

# Functional mode: test bypass and scan shift are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
