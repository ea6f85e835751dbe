# Nets that share a cell's name get a name of their own

# The spare ties and the scan enable tree name a cell and its output net
# alike. Verilog keeps both in one name space, so Yosys and Icarus stop on
# the written netlist; we rename such nets.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    set suffix 0
    while {[$block findNet $new_name] ne "NULL"} {
        incr suffix
        set new_name ${name}_net$suffix
    }
    $net rename $new_name
    incr renamed
}
puts "unique_names: $renamed nets renamed"
