# After global placement: spare groups, the scan chains through them, and
# the scan enable tree, once the placer's dummies (gp_inflate.tcl) are gone
set ::gp_inflate_remove_only 1
source [file join [file dirname [info script]] gp_inflate.tcl]
if {[gp_inflate_remove] == 0} {
  utl::error FLW 903 "gp_inflate: no dummies to remove after global placement"
}
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] enable_tree.tcl]
