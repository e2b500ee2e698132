# ============================================================================
# jrx_link.mode_b.sdc  Link partition constraints, mode B
# ============================================================================

set core_period 10.0
set lane_period 20.0
source constraints/jrx_link.common.sdc

# Functional mode: test bypass and scan shift are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
