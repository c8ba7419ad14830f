source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(ODB)

# The RTL ties the scan outputs low, so the comparison leaves them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(VERILOG)
