# Scan flops
# The kit has no scan replacement in the flow, so each DFFHQN becomes the
# SDFH of the same size and flavour here, under the same instance name, with
# its test enable on scan_en. The scan inputs stay open until the chains are
# stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} continue
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${size}_ASAP7_75t_${flavour} for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

# No flop may be left without scan.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "scan: [$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan: $swapped flops swapped for scan flops"
