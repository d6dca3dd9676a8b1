# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap every plain flop for its scan twin
# ----------------------------------------------------------------------------

# DFFHQN and SDFH share D, CLK and QN with the same polarity (QN = !D, and
# QN = !(SE ? SI : D)), so the swap keeps every net on its pin. SI is tied to
# scan_en until the chains are stitched, which leaves the mux at D in
# functional mode and pulls no cell in the first placement.

set block          [ord::get_db_block]
set db             [ord::get_db]
set scan_enable    [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net $scan_enable_port"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster [format $scan_flop_master $drive $vt]]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$scan_master findMTerm [$mterm getName]] eq "NULL"} {
      error "scan swap: [$scan_master getName] has no pin [$mterm getName]"
    }
  }
  foreach pin {SE SI} {
    if {[[$inst getMaster] findMTerm $pin] ne "NULL"} {
      error "scan swap: $master_name already has $pin"
    }
  }

  # The database swaps masters only between equal pin lists, so the scan
  # flop is made beside the old one, takes its nets and then its name.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}

# Every register must be able to join a chain
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "scan swap: [$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan swap: $swapped flops now scan flops"
