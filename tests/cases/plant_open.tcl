# a copy of a routed design with one pin taken off its net
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_IN)
set block [ord::get_db_block]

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
if {$pin eq "" || [$pin getNet] eq "NULL"} {
  error "[$target getName] has no connected pin $::env(FAULT_PIN)"
}
$pin disconnect
puts "opened [$target getName]/$::env(FAULT_PIN)"
write_def $::env(FAULT_OUT)
