# Gate netlist and scan flop count of a vc1_vlc database, for scan_shift.sh

set odb $::env(SCAN_ODB)
set out $::env(SCAN_NETLIST)
read_db $odb
set physical {}
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        lappend physical $name
    }
    if {[string match SDF* $name]} {
        incr flops
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out
puts "scan_shift: scan flops $flops"
