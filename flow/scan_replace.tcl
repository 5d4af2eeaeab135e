set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
set scan_mode [$block findNet scan_mode]
if {$scan_en eq "NULL" || $scan_mode eq "NULL"} {
  error "scan_en or scan_mode has no net"
}

# scan twins
# A twin has more pins than its flop, so it replaces the flop under the same name. It shifts from
# its own output until the chains are stitched after global placement.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $q
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_en
  [$twin findITerm SCD] connect $q
  incr swapped
}

# clock gates open in shift mode
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne $scan_mode} {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $scan_mode
    incr gates
  }
}

# no plain flop left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} { incr plain }
}
if {$plain} { error "$plain flops have no scan twin" }
puts "scan: $swapped flops swapped, $gates clock gate test enables tied to scan_mode"

source $::env(FLOW_DIR)/tie_share.tcl
