# GUARD BANDS
# Each endpoint keeps the smaller of its release slack and the guard band.
set setup_guard 25                     ;# ps at SS
set hold_guard 10                      ;# ps at FF
# The swaps are timed with the layout tool's extraction and both corners in one session. Each guard
# is held higher by the amount that sign-off's timing of the routed layout read the endpoint
# below this timing, and by this margin, since the difference moves with the swaps (0.9 ps on the
# worst fill port path of release 4.0). An endpoint below its guard may lose no slack at all.
set guard_reading_margin 1.5           ;# ps

# PATCH ALLOWANCE
# A metal-only patch may add 135 ps to a path that it enters (a tap on an x1 driver, two spare
# levels and a 30 um run), and the guard band covers what the timing here can't see, so every
# endpoint of a class that a patch may enter keeps the smaller of its release slack and their sum.
# The other classes keep the guard band. The room report also counts the 135 ps alone.
set patch_allowance 160                ;# ps at SS
# A trial of another allowance on the same layout, whose leakage measures the room's cost.
if {[info exists ::env(PATCH_ALLOWANCE)]} { set patch_allowance $::env(PATCH_ALLOWANCE) }
set patch_room_levels {160 135}        ;# ps at SS
# A swapped flop changes the load of its clock leaf and moves every flop on the leaf by a fraction
# of a picosecond. An endpoint of a patch class that is already short of the allowance may lose
# this much, so that such shifts do not take back every flop beside it.
set patch_short_loss 2                 ;# ps at SS

# ENDPOINT CLASSES
# Matched by pin name, and the first match counts. An endpoint of a patch class keeps the patch
# allowance, and one of a guard class only the guard band. Scan inputs and outputs and the loop cuts
# in the adders' carry and sum outputs are not functional endpoints and keep the guard band. The paths
# through a loop cut go on to registers with targets of their own. A macro's inputs ask more hold
# delay than a cluster gives, and its enable is a clock gate's, so neither takes a patch.
set endpoint_classes {
    {scan                       none    {*/SI */SE scan_out*}}
    {{loop cut}                 none    {*/CON */SN}}
    {{clock-gate enable}        guard   {*/ENA}}
    {{register interface}       patch   {u_ahb_regs.* hrdata* hreadyout hresp htrans*}}
    {crossing                   patch   {u_cfg_cdc.*}}
    {{reset synchronizer}       patch   {u_reset_sync.*}}
    {{fill port}                guard   {u_fill_slice.* fill_ready}}
    {{window fill}              patch   {u_fill.*}}
    {scheduler                  patch   {u_sched.*}}
    {{vector and result ports}  patch   {vec_ready res_valid res_data*}}
    {research                   patch   {u_research.*}}
    {{register file write}      guard   {u_cand_rf.g_entry*}}
    {{register file read}       patch   {u_cand_rf.*}}
    {{macro inputs}             guard   {*u_macro/*}}
    {{address generators}       patch   {u_addr_f*}}
    {windows                    patch   {u_window_f*}}
    {anchor                     patch   {u_anchor.*}}
    {{SAD lanes}                guard   {u_lane_*}}
    {classify                   patch   {u_classify.*}}
    {{row store}                patch   {u_row_store.*}}
}
proc endpoint_class {name} {
    foreach entry $::endpoint_classes {
        lassign $entry class kind patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return [list $class $kind] }
        }
    }
    error "endpoint $name matches no endpoint class"
}

# SWAPS
set swap_batch 2000                    ;# cells swapped between two timing updates
# Rounds: part of a cell's slack above the guard band that one swap may use, and the twin offered
# to SLVT cells. A share above one lets the timer decide where the tables' mean delay overstates
# a lightly loaded cell's.
set swap_rounds {
    {0.5 R}
    {1.0 R}
    {1.0 L}
    {1.0 R}
    {3.0 R}
    {3.0 L}
    {6.0 R}
}
