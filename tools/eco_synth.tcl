# Synthesis of the patched RTL for the ECO
#
# The release script, with the full and half adder cells barred as well.
# Mapped to them, the weight accumulator's sum of four counts became a chain
# of ten adder cells that missed the clock by 440 ps after placement. Only
# the ECO's cones are taken from this netlist, so the release's cells stay.
set release_script [file join [file dirname [info script]] synth.tcl]
set channel [open $release_script]
set script [read $channel]
close $channel
set bar "set_dont_use \{"
if {[string first $bar $script] < 0} { error "eco synthesis: no set_dont_use list in $release_script" }
eval [string map [list $bar "set_dont_use \{FAx1* HAxp5* "] $script]
