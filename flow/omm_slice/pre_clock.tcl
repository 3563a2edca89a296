# the macros are left off the tree and get a branch of their own from the
# clock port once it is built, so that they are clocked ahead of the
# registers that write them
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}
