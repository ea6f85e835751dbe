# Scan flops in place of the plain ones (POST_FLOORPLAN_TCL)

# scan_replace crashes on ASAP7, so each DFFHQNx1..x3 becomes the SDFH of the
# same drive and Vt by hand. Both have only QN, so the data path is unchanged.
# SE and SI stay open until flow/scan_stitch.tcl chains the flops after global
# placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        set scan_name "SDFHx${drive}_ASAP7_75t_$vt"
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "scan_swap: no master $scan_name"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        # The escape mode 3 flops are dont_touch only through the floorplan's
        # dead-logic removal. The tree builder stops on a dont_touch flop, so
        # no scan flop keeps the flag.
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
    }
}
if {[llength $kept]} {
    error "scan_swap: registers without a scan twin: [join [lrange $kept 0 9] {, }]"
}
puts "scan_swap: $swapped flops now scan flops"
