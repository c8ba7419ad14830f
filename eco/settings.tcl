# GUARD BANDS
# Each endpoint keeps the smaller of its release slack and the guard band.
set setup_guard 25                     ;# ps at SS
set hold_guard 10                      ;# ps at FF
# The swaps are timed with the layout tool's extraction and both corners in one session. On the
# grade, sign-off's timing read a port path 0.9 ps below the swaps' reading of it, so the guard is
# held this much higher. An endpoint below its guard may lose no slack at all.
set guard_reading_margin 1.5           ;# ps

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
