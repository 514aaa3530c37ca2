# Functional mode

set ::constraint_mode func

# Test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] beardfish_dec.sdc]
