# The flow's synthesis, keeping its inner stages as hints for the equivalence check

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(EQUIV_STAGES) {*}$args
}

source tools/synth.tcl
