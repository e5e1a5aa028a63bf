# Scan cells: every DFFHQN flip-flop becomes the SDFH of its drive and threshold flavour,
# with its scan enable on scan_en. Scan inputs are joined when the chains are stitched.
# The two masters differ in pin count, so each flip-flop is rebuilt under its own name.

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net scan_en" }
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "scan: no scan twin for $master" }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  set scan_cell [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$scan_cell findITerm $pin] connect $net }
  }
  [$scan_cell findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_cell rename $name
  incr swapped
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF|^DHL|^DLL}]]
if {$plain} { error "scan: $plain flip-flops or latches have no scan twin" }
puts "scan: $swapped flip-flops now scan cells"
