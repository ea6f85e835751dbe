# Constraints of one mode, macros and supplies of the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(SIGNOFF_MODE)
set failures {}

# flow/flow.mk fails on any warning between these two lines
puts "ci_check: constraints of $mode begin"
read_sdc $::env(SDC_FILE)
puts "ci_check: constraints of $mode end"
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, ports without delays, loops.
# With scan_en held at 1, the timer passes no edge through a clock gate, so
# in shift mode the gated registers' endpoints are left to sign-off, which
# times them.
set categories {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {$mode ne "shift"} {
    lappend categories -unconstrained_endpoints
}
with_output_to_variable setup_text {check_setup -verbose {*}$categories}
set setup_report [string trim $setup_text]
if {$setup_report ne ""} {
    puts $setup_report
    lappend failures "check_setup is not clean in $mode"
}

set block [ord::get_db_block]
set grid [[ord::get_db] getTech]
set step [expr {max(1, [$grid getManufacturingGrid])}]
set core [$block getCoreArea]

# macros: placed and fixed, inside the core, on the grid, apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $step || $y % $step} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] != 11} {
    lappend failures "[llength $macros] macros, expected 11"
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# supplies: every supply pin on a net of its kind, and each grid connected
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "ci_check: [$inst getName] [[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "ci_check: FAIL $failure"
    }
    exit 1
}
puts "ci_check: $mode passed"
set done [open $::env(REPORTS_DIR)/ci_check_$mode.ok w]
close $done
