source [file dirname [info script]]/eco_layout.tcl

# SLACK OF EVERY ENDPOINT
# Setup at SS and hold at FF, one corner per session. An endpoint without a constrained path
# keeps the timer's INF.
set check [dict get {ss slack_max ff slack_min} $::env(CORNER)]
set out [open $::env(OUT).part w]
puts $out "# $::env(ODB) $::env(SDC) $::env(CORNER) $check"
foreach pin [sta::endpoints] {
    puts $out "endpoint\t[get_full_name $pin]\t[get_property $pin $check]"
}
puts $out "done [sta::endpoint_count]"
close $out
file rename -force $::env(OUT).part $::env(OUT)
