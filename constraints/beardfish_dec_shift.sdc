# Scan shift mode

set ::constraint_mode shift

# Test mode bypasses the reset synchronizers while the chains shift
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] beardfish_dec.sdc]
