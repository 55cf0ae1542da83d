# Synthesis as tools/synth.tcl runs it, with the inner stages written for the
# equivalence check. The stages do not change the netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
