source [file dirname [info script]]/figures.tcl

# kit cells from the Liberty
set cells [dict create]
foreach path $::env(LIBERTY) {
  if {![file exists $path]} {
    error "no Liberty $path"
  }
  set file [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  set groups {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group argument]} {
      lappend groups [list $group $argument]
      if {[llength $groups] == 2 && $group eq "cell"} {
        set cell $argument
        dict set cells $cell [dict create pins {} state {}]
      } elseif {[llength $groups] == 3 && $group in {ff latch statetable}} {
        dict set cells $cell state kind $group
      }
    } elseif {[string first "\{" $line] >= 0} {
      lappend groups {other {}}
    }
    if {[llength $groups] == 3
        && [regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;} $line -> attribute value]} {
      lassign [lindex $groups end] group argument
      if {$group eq "pin" && $attribute in {direction function}} {
        dict set cells $cell pins $argument $attribute $value
      } elseif {$group in {ff latch} && $attribute in {clocked_on next_state clear preset enable data_in}} {
        dict set cells $cell state $attribute $value
      }
    }
    set closes [regexp -all {\}} $line]
    if {$closes} {
      set groups [lrange $groups 0 end-$closes]
    }
  }
  close $file
}
if {![dict size $cells]} {
  error "no cell in $::env(LIBERTY)"
}

# liberty expressions, where a space between operands is an and
proc liberty_expression {text} {
  set result ""
  set names {}
  set previous operator
  set rest $text
  while {[regexp {^\s*([A-Za-z_]\w*|[01]|[!*&+|^()'])(.*)$} $rest -> token rest]} {
    set starts_operand [regexp {^([A-Za-z_01(]|!)} $token]
    if {$previous eq "operand" && $starts_operand} {
      append result " && "
    }
    switch -regexp -- $token {
      {^[A-Za-z_]} {
        append result "\$value($token)"
        lappend names $token
        set previous operand
      }
      {^[01]$} {
        append result $token
        set previous operand
      }
      {^\)$} {
        append result ")"
        set previous operand
      }
      {^\($} {
        append result "("
        set previous operator
      }
      {^!$} {
        append result "!"
        set previous operator
      }
      {^[*&]$} {
        append result " && "
        set previous operator
      }
      {^[+|]$} {
        append result " || "
        set previous operator
      }
      {^\^$} {
        append result " ^ "
        set previous operator
      }
      default {
        error "unsupported operator $token in \"$text\""
      }
    }
  }
  if {[string trim $rest] ne ""} {
    error "unparsed \"$rest\" in \"$text\""
  }
  return [list $result [lsort -unique $names]]
}

proc evaluate {expression values} {
  array set value $values
  return [expr $expression]
}

# a cell with SE and SI pins counts as a scan flop by its pins alone, so that one
# missing from the Liberty fails the multiplexer figure instead of passing as
# plain logic; buffers and inverters are known by their function
proc kind_of {master} {
  global cells kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set kind other
  if {[$master isBlock]} {
    if {[$master findMTerm scan_en] ne "NULL"} {
      set kind block
    }
  } elseif {[$master findMTerm SE] ne "NULL" && [$master findMTerm SI] ne "NULL"} {
    set kind scan_flop
  } elseif {[dict exists $cells $name]} {
    set cell [dict get $cells $name]
    set inputs {}
    set outputs {}
    dict for {pin attributes} [dict get $cell pins] {
      if {![dict exists $attributes direction]} continue
      switch [dict get $attributes direction] {
        input {lappend inputs $pin}
        output {lappend outputs $pin}
        default {lappend outputs $pin}
      }
    }
    set state [dict get $cell state]
    if {[dict exists $state kind]} {
      if {[dict get $state kind] eq "ff"} {
        set kind flop
      }
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1
              && [dict exists $cell pins $outputs function]} {
      set input [lindex $inputs 0]
      lassign [liberty_expression [dict get $cell pins $outputs function]] expression names
      if {$names eq [list $input]} {
        set low [evaluate $expression [list $input 0]]
        set high [evaluate $expression [list $input 1]]
        if {!$low && $high} {
          set kind buffer
        } elseif {$low && !$high} {
          set kind inverter
        }
      }
      dict set kinds $name:input $input
    }
  }
  dict set kinds $name $kind
  return $kind
}
set kinds [dict create]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master_of {iterm} {
  return [[$iterm getInst] getMaster]
}

# source behind buffers and inverters
proc trace_back {net} {
  global kinds traced
  set start [$net getName]
  if {[dict exists $traced $start]} {
    return [dict get $traced $start]
  }
  set inversions 0
  set result ""
  for {set step 0} {$step < 1000 && $result eq ""} {incr step} {
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        lappend drivers [list pin $iterm]
      }
    }
    if {[llength $drivers] != 1} {
      set result [list [expr {[llength $drivers] ? "many" : "none"}] [$net getName] $inversions]
      break
    }
    lassign [lindex $drivers 0] type object
    if {$type eq "port"} {
      set result [list port [$object getName] $inversions]
      break
    }
    set master [master_of $object]
    set kind [kind_of $master]
    if {$kind ni {buffer inverter}} {
      set result [list pin [pin_name $object] $inversions $kind]
      break
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set input [[$object getInst] findITerm [dict get $kinds [$master getName]:input]]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set result [list none [pin_name $input] $inversions]
    }
  }
  if {$result eq ""} {
    set result [list loop $start $inversions]
  }
  dict set traced $start $result
  return $result
}
set traced [dict create]

# loads beyond buffers and inverters
proc trace_forward {net} {
  set ends {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend ends [list port [$bterm getName] port]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set master [master_of $iterm]
      set kind [kind_of $master]
      if {$kind in {buffer inverter}} {
        foreach output [[$iterm getInst] getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      lappend ends [list pin [pin_name $iterm] $kind]
    }
  }
  return $ends
}

proc listed {names} {
  foreach name [lrange $names 0 4] {
    puts "  $name"
  }
  if {[llength $names] > 5} {
    puts "  and [expr {[llength $names] - 5}] more"
  }
}

set block [open_database $::env(CHECK_DB)]
set level [$block getName]

# scan ports
set scan_inputs {}
set scan_outputs {}
set scan_enable NULL
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_in(\[\d+\])?$} $name]} {
    lappend scan_inputs $bterm
  } elseif {[regexp {^scan_out(\[\d+\])?$} $name]} {
    lappend scan_outputs $bterm
  } elseif {$name eq "scan_en"} {
    set scan_enable $bterm
  }
}
if {$scan_enable eq "NULL" || ![llength $scan_inputs] || ![llength $scan_outputs]} {
  error "$level has no scan_en, scan_in or scan_out port"
}

# scan flops and slices
set scan_flops {}
set flops 0
set slices {}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [kind_of $master] {
    scan_flop {
      lappend scan_flops $inst
      dict incr masters [$master getName]
    }
    flop {
      incr flops
    }
    block {
      lappend slices $inst
    }
  }
}
if {![llength $scan_flops]} {
  error "no scan flop in $level"
}
reported ${level}_scan_flops "[llength $scan_flops] of [expr {[llength $scan_flops] + $flops}] flops"
if {[llength $slices]} {
  reported ${level}_slices [llength $slices]
}

# scan multiplexers
set bad_masters {}
dict for {name count} $masters {
  if {![dict exists $cells $name state kind] || [dict get $cells $name state kind] ne "ff"
      || ![dict exists $cells $name state next_state]} {
    lappend bad_masters "$name, no flop of that name in the Liberty"
    continue
  }
  set cell [dict get $cells $name]
  set state [dict get $cell state]
  set inputs {}
  dict for {pin attributes} [dict get $cell pins] {
    if {[dict exists $attributes direction] && [dict get $attributes direction] eq "input"} {
      lappend inputs $pin
    }
  }
  set clock_inputs {}
  foreach attribute {clocked_on clear preset} {
    if {[dict exists $state $attribute]} {
      lappend clock_inputs {*}[lindex [liberty_expression [dict get $state $attribute]] 1]
    }
  }
  lassign [liberty_expression [dict get $state next_state]] expression names
  set others [lsearch -all -inline -not -regexp $names {^S[EI]$}]
  set data [lindex $others 0]
  set sound [expr {"SE" in $names && "SI" in $names && [llength $others] == 1 && $data in $inputs}]
  foreach pin [list SE SI $data] {
    if {$pin in $clock_inputs} {
      set sound 0
    }
  }
  if {$sound} {
    foreach select {0 1} {
      foreach other {0 1} {
        set by_data [expr {[evaluate $expression [list SE $select SI $other $data 0]]
                           != [evaluate $expression [list SE $select SI $other $data 1]]}]
        set by_scan [expr {[evaluate $expression [list SE $select $data $other SI 0]]
                           != [evaluate $expression [list SE $select $data $other SI 1]]}]
        if {$select ? ($by_data || !$by_scan) : ($by_scan || !$by_data)} {
          set sound 0
        }
      }
    }
  }

  # outputs read the state only
  dict for {pin attributes} [dict get $cell pins] {
    if {![dict exists $attributes function]} continue
    foreach read [lindex [liberty_expression [dict get $attributes function]] 1] {
      if {$read in $inputs} {
        set sound 0
      }
    }
  }
  reported ${name}_next_state "[dict get $state next_state]"
  if {!$sound} {
    lappend bad_masters $name
  }
}
figure ${level}_scan_masters_taking_si_only_under_se \
  "[expr {[dict size $masters] - [llength $bad_masters]}] of [dict size $masters]" all [expr {![llength $bad_masters]}]
listed $bad_masters

# scan enables
set enables {}
foreach inst $scan_flops {
  lappend enables [$inst findITerm SE]
}
foreach inst $slices {
  set pin [$inst findITerm scan_en]
  if {$pin eq "NULL"} {
    error "[$inst getName] has no scan_en pin"
  }
  lappend enables $pin
}
set unproven {}
foreach pin $enables {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    lappend unproven "[pin_name $pin] unconnected"
    continue
  }
  lassign [trace_back $net] type source inversions kind
  if {$type ne "port" || $source ne "scan_en" || $inversions % 2} {
    lappend unproven "[pin_name $pin] from $type $source through $inversions inverters"
  }
}
figure ${level}_enable_pins_from_scan_en "[expr {[llength $enables] - [llength $unproven]}] of [llength $enables]" \
  all [expr {![llength $unproven]}]
listed $unproven

# other loads of scan_en
set other_loads {}
foreach end [trace_forward [$scan_enable getNet]] {
  lassign $end type name kind
  set enable [expr {($kind eq "scan_flop" && [regexp {/SE$} $name]) || ($kind eq "block" && [regexp {/scan_en$} $name])}]
  if {!$enable} {
    lappend other_loads "$name ($kind)"
  }
}
reported ${level}_scan_en_other_loads [llength $other_loads]
listed $other_loads

# scan input cones
set stray {}
set stray_ports [dict create]
set empty {}
set ends [dict create si 0 slice 0 port 0]
foreach bterm $scan_inputs {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend empty [$bterm getName]
    continue
  }
  set reached 0
  foreach end [trace_forward $net] {
    lassign $end type name kind
    if {$type eq "port" && [regexp {^scan_out(\[\d+\])?$} $name]} {
      dict incr ends port
    } elseif {$kind eq "scan_flop" && [regexp {/SI$} $name]} {
      dict incr ends si
    } elseif {$kind eq "block" && [regexp {/scan_in(\[\d+\])?$} $name]} {
      dict incr ends slice
    } else {
      lappend stray "[$bterm getName] reaches $name ($kind)"
      dict set stray_ports [$bterm getName] 1
      continue
    }
    incr reached
  }
  if {!$reached} {
    lappend empty [$bterm getName]
  }
}
set clean [expr {[llength $scan_inputs] - [dict size $stray_ports]}]
figure ${level}_scan_in_cones_on_scan_pins_only "$clean of [llength $scan_inputs]" all [expr {![llength $stray]}]
listed $stray
figure ${level}_scan_in_cones_reaching_nothing [llength $empty] 0 [expr {![llength $empty]}]
listed $empty
reported ${level}_scan_in_cone_ends \
  "[dict get $ends si] SI, [dict get $ends slice] slice, [dict get $ends port] port"

# scan output sources
set loose {}
set sources [dict create flop 0 slice 0]
foreach bterm $scan_outputs {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend loose "[$bterm getName] unconnected"
    continue
  }
  lassign [trace_back $net] type source inversions kind
  if {$type eq "pin" && $kind in {flop scan_flop}} {
    dict incr sources flop
  } elseif {$type eq "pin" && $kind eq "block" && [regexp {/scan_out(\[\d+\])?$} $source]} {
    dict incr sources slice
  } else {
    lappend loose "[$bterm getName] from $type $source ([expr {$kind eq "" ? $type : $kind}])"
  }
}
figure ${level}_scan_out_ports_from_flops \
  "[expr {[llength $scan_outputs] - [llength $loose]}] of [llength $scan_outputs]" all [expr {![llength $loose]}]
listed $loose
reported ${level}_scan_out_sources "[dict get $sources flop] flop, [dict get $sources slice] slice"

finish
