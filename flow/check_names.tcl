# Check: no net shares a cell's name (sourced by pre_cts.tcl)

# Verilog keeps cells and nets in one name space, so Yosys and Icarus stop
# on a written netlist where a net has a cell's name. The flow's own
# scripts (enable_tree.tcl, spares.tcl, gate_clone.tcl) name their nets
# apart from their cells; this check stops the flow if one does not.
set clashes {}
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        lappend clashes $name
    }
}
if {[llength $clashes]} {
    foreach name [lrange $clashes 0 9] {
        puts "check_names: net and cell both named $name"
    }
    error "check_names: [llength $clashes] nets share a cell's name"
}
puts "check_names: no net shares a cell's name"
