# Before global placement (PRE_GLOBAL_PLACE_TCL): room around the crossing
# buffer's and the packer FIFO's flops.
#
# The global placer pads every cell alike (one site a side here) and takes
# no padding per instance, so a unit of wide flops comes out with more cell
# area per bin than one of small gates at the same padded density. In run F7
# the crossing buffer's 2,208 scan flops and their entry clocks' buffers
# filled 74 to 88 um2 of each 100 um2 bin along the core's right edge, and
# the router's markers after its second pass lay thickest there (the two
# hottest bins, and about a quarter of all markers on its nets and its entry
# clocks); the FIFO's flops made the next dense bin above them. Each of
# these flops gets a dummy inverter on its output net for the placer alone:
# the net pulls the dummy beside its flop, and the placer spreads the pair.
# The net is held dont_touch meanwhile, since the timing-driven placer's
# repair may not buffer a net with a dont_touch load (RSZ-3006).
# post_global_place.tcl releases the nets and deletes the dummies before
# any other step, so the netlist is unchanged and their room is left free.
# In a trial of the placer alone on run F7's database (no timing or
# routability mode), INVx8 dummies took the buffer's densest 10 um bin from
# 68.5 to 59.6 um2 of cells; in run F8 the buffer's and the FIFO's densest
# bin after detailed placement held 67.5 um2 (F7: 81.7).

set ::gp_inflate_master INVx8_ASAP7_75t_R
set ::gp_inflate_units {u_packer/u_buffer/* u_packer/u_fifo/*}
set ::gp_inflate_prefix gp_inflate_

proc gp_inflate_add {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gp_inflate_master]
  if {$master eq "NULL"} {
    utl::error FLW 901 "gp_inflate: no master $::gp_inflate_master"
  }
  set ::gp_inflate_nets {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set hit 0
    foreach pattern $::gp_inflate_units {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set dummy [odb::dbInst_create $block $master "$::gp_inflate_prefix$count"]
    [$dummy findITerm A] connect $net
    set box [$inst getBBox]
    $dummy setLocation [$box xMin] [$box yMin]
    $dummy setPlacementStatus PLACED
    $dummy setDoNotTouch 1
    # the timing-driven placer's repair may not buffer a net with a
    # dont_touch load (RSZ-3006), so the net is held for the placer too
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::gp_inflate_nets [$net getName]
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 902 "gp_inflate: no flop matched $::gp_inflate_units"
  }
  utl::report "gp_inflate: $count dummy $::gp_inflate_master beside the flops of $::gp_inflate_units"
}

proc gp_inflate_remove {} {
  set block [ord::get_db_block]
  # nets first: a dont_touch net's pins cannot be disconnected (ODB-0372)
  set held 0
  if {[info exists ::gp_inflate_nets]} {
    foreach name $::gp_inflate_nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 904 "gp_inflate: net $name is gone after global placement"
      }
      $net setDoNotTouch 0
      incr held
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$::gp_inflate_prefix*" [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr count
    }
  }
  utl::report "gp_inflate: removed $count dummies, released $held nets"
  return $count
}

if {![info exists ::gp_inflate_remove_only]} {
  gp_inflate_add
}
