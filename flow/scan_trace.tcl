# Clock and synchronizer tracing

# Return the input port that drives a pin, through clock gates and buffers
proc driving_port {iterm} {
  set inst [$iterm getInst]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] != 1} {
        error "the source of [$inst getName] passes [$cell getName], which has [llength $inputs] inputs"
      }
      set iterm [lindex $inputs 0]
    }
  }
}

# Return the input port whose clock reaches a flop
proc clock_port {inst} {
  return [driving_port [$inst findITerm CLK]]
}

# Return a net and every net that buffers repeat from it
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
      foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $nets
}

# Return the flop whose data input is the only load of this flop's output, else nothing
proc single_follower {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$follower getMaster] getName]]} {
    return ""
  }
  if {[clock_port $follower] ne [clock_port $inst]} {
    return ""
  }
  return $follower
}
