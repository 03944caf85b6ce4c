# a copy of a routed design with a chain of delay cells planted in front of one pin
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_IN)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set target ""
foreach inst [$block getInsts] {
  if {[regexp $::env(FAULT_INSTANCE) [string map {\\ ""} [$inst getName]]]} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  error "no instance matches $::env(FAULT_INSTANCE)"
}
set pin [$target findITerm $::env(FAULT_PIN)]
set previous [$pin getNet]
$pin disconnect
lassign [$target getLocation] x y
for {set index 0} {$index < $::env(FAULT_CELLS)} {incr index} {
  set delay [odb::dbInst_create $block $delay_master planted_delay$index]
  set output [odb::dbNet_create $block planted_delay_net$index]
  [$delay findITerm A] connect $previous
  [$delay findITerm X] connect $output
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set previous $output
}
$pin connect $previous
puts "planted $::env(FAULT_CELLS) delay cells in front of [$target getName]/$::env(FAULT_PIN)"
write_def $::env(FAULT_OUT)
