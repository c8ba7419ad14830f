source [file dirname [info script]]/../../../scripts/eco_layout.tcl

# WORST SETUP PATH
# Read with the functional constraints at SS, as the endpoint comparison reads it.
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set endpoint [get_property $path endpoint]
puts [format "worst setup path ends at %s with %.2f ps" [get_full_name $endpoint] [get_property $path slack]]

set block [ord::get_db_block]
set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_R] eq "NULL"} { read_lef $rvt_lef }

# CANDIDATES
# Logic cells of the data path that have an RVT twin. Each is tried in turn and put back, and the
# one that takes the most slack from the endpoint is kept, so that one swap shows in the comparison.
set candidates {}
foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [get_property $cell is_sequential]} continue
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {$name in $candidates} continue
    if {![regexp {^(.*_ASAP7_75t)_(L|SL)$} $master -> stem]} continue
    if {[$db findMaster ${stem}_R] eq "NULL"} continue
    lappend candidates $name
}
if {![llength $candidates]} { error "no cell on the worst path has an RVT twin" }

set chosen ""
set least 1e30
foreach name $candidates {
    set master [get_property [get_cells $name] ref_name]
    regexp {^(.*_ASAP7_75t)_(L|SL)$} $master -> stem
    replace_cell [get_cells $name] ${stem}_R
    set slack [get_property $endpoint slack_max]
    puts [format "  %s %s to RVT: %.2f ps" $name $master $slack]
    if {$slack < $least} {
        set least $slack
        set chosen [list $name $master ${stem}_R]
    }
    replace_cell [get_cells $name] $master
}

# SWAP
lassign $chosen name master twin
replace_cell [get_cells $name] $twin
puts [format "swapped %s from %s to %s: %s at %.2f ps" $name $master $twin [get_full_name $endpoint] \
    [get_property $endpoint slack_max]]
write_db $::env(OUT)
