# scan flops
# The kit's scan_replace fails, so each DFFHQN is rebuilt as the SDFH of the
# same drive and Vt, keeping its name and nets. SI stays open until the chains
# are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan: no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  }
}

foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
utl::info FLW 911 "scan: [llength $flops] flops replaced by scan flops"
