# The revision's tie cells keep their names and nets, so that a later revision is a change of metal
# alone. Without this the tie fanout repair would replace each by a new cell beside its load.
foreach inst [get_cells {u_ahb_regs.u_revision.*}] {
  set_dont_touch $inst
}
