# the slices are left off the tree while it is built and hung on it afterwards:
# their placed views give the clock pin a tree path of 2 ns, and with them on
# it the builder delayed every register of the top by as much
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "omm_slice"} {
    [$inst findITerm clk] disconnect
  }
}
