# Parasitics of a routed layout at sign-off's RC corners

source eco/bstep_setup.tcl
read_db $::env(BSTEP_LAYOUT)
extract_corners $::env(BSTEP_SPEF)
