# a bad input for the chain check (make check-scan-chains-case): the core
# reset synchroniser's first stage, u_core_reset/first, taken out of its
# chain and put at the end of chain 0, where it drives scan_out[0]
read_db $::env(CASE_FROM)
set block [ord::get_db_block]

proc is_si {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]}
}

# the synthesized flop keeps its register's name with a suffix
set first ""
foreach inst [$block getInsts] {
  if {[string match {u_core_reset/first*} [$inst getName]]} {
    set first $inst
  }
}
if {$first eq ""} {
  error "case: no u_core_reset/first"
}

# its scan successor takes its place
set before [[$first findITerm SI] getNet]
set nets [list [[$first findITerm QN] getNet]]
set successor ""
while {[llength $nets] && $successor eq ""} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_si $iterm]} {
      set successor $iterm
    } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$successor eq ""} {
  error "case: u_core_reset/first has no scan successor"
}
[$first findITerm SI] disconnect
$successor disconnect
$successor connect $before

# chain 0's last link, traced back from scan_out[0] through buffers
set net [[$block findBTerm "scan_out\[0\]"] getNet]
set link ""
for {set depth 0} {$depth < 16} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "case: scan_out\[0\] traced to an undriven net"
  }
  set inst [$driver getInst]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} break
  set link [$inst findITerm A]
  set net [$link getNet]
}
$link disconnect
$link connect [[$first findITerm QN] getNet]
[$first findITerm SI] connect $net
puts "case: [$first getName] moved to the end of chain 0, after [$inst getName]"
write_db $::env(CASE_DB)
