# DEF of a routed layout and its parasitics at sign-off's RC corners

source eco/bstep_setup.tcl
read_db $::env(BSTEP_LAYOUT)
write_def $::env(BSTEP_SPEF).def
extract_corners $::env(BSTEP_SPEF)
