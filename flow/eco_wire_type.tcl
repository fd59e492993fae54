# Wire type of a routed net, for the ECO mend (flow/eco_mend.tcl)
# The detailed router reads a net whose wiring starts with a FIXED path as a
# fixed net: it checks the net's wires against every rule but never rips
# them up, in any rip-up mode, and writes them back as they were. The mend
# marks the nets that the ECO leaves as version 1.0 has them FIXED before
# the router runs, and ROUTED again after it.
# OpenDB has no call that changes a wire's type, so wire_retype decodes the
# wire and encodes it again with the new type, op by op, and stops the stage
# unless the new wire's raw data equal the old one's in everything but the
# type bits of its path ops. It returns the new raw data, so that the caller
# can see later whether the router changed the wire.

set wire_op_names [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_op_names [set ::odb::dbWireDecoder_$name] $name
}

proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set code [$decoder next]
    if {![dict exists $::wire_op_names $code]} { stage_error "wire_retype: op $code in [[$wire getNet] getName]" }
    set op [dict get $::wire_op_names $code]
    switch -- $op {
      END_DECODE { break }
      PATH {
        lappend ops [list PATH [$decoder getLayer] [$decoder getWireType]]
      }
      JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
      }
      SHORT {
        lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      }
      VWIRE {
        lappend ops [list VWIRE [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      }
      RULE { lappend ops [list RULE [$decoder getRule]] }
      POINT {
        lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint] [$decoder getProperty]]
      }
      POINT_EXT {
        lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext] [$decoder getProperty]]
      }
      VIA { lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]] }
      TECH_VIA { lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
      RECT {
        # getRect has no binding for its four results: the rectangle's
        # offsets are the RECT op's operand and the three operands after it
        set index [$decoder getJunctionId]
        set offsets {}
        for {set i 0} {$i < 4} {incr i} { lappend offsets [$wire getData [expr {$index + $i}]] }
        lappend ops [list RECT {*}$offsets]
      }
      ITERM { lappend ops [list ITERM [$decoder getITerm]] }
      BTERM { lappend ops [list BTERM [$decoder getBTerm]] }
      default { stage_error "wire_retype: op $op in [[$wire getNet] getName]" }
    }
  }
  return $ops
}

# The wire's raw op codes and operands, one string
proc wire_raw {wire} {
  set raw {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

proc wire_retype {net type} {
  set wire [$net getWire]
  set before [wire_raw $wire]
  set ops [wire_ops $wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set rule ""
    if {[lindex $op 0] in {PATH JUNCTION SHORT VWIRE} && [lindex $ops $i+1 0] eq "RULE"} {
      incr i
      set rule [lindex $ops $i 1]
    }
    switch -- [lindex $op 0] {
      PATH {
        if {$rule eq ""} {
          $encoder newPath [lindex $op 1] $type
        } else {
          $encoder newPath [lindex $op 1] $type $rule
        }
      }
      JUNCTION {
        set junction [dict get $ids [lindex $op 1]]
        if {$rule eq ""} {
          $encoder newPath $junction $type
        } else {
          $encoder newPath $junction $type $rule
        }
      }
      SHORT {
        set junction [dict get $ids [lindex $op 1]]
        if {$rule eq ""} {
          $encoder newPathShort $junction [lindex $op 2] $type
        } else {
          $encoder newPathShort $junction [lindex $op 2] $type $rule
        }
      }
      VWIRE {
        set junction [dict get $ids [lindex $op 1]]
        if {$rule eq ""} {
          $encoder newPathVirtualWire $junction [lindex $op 2] $type
        } else {
          $encoder newPathVirtualWire $junction [lindex $op 2] $type $rule
        }
      }
      RULE { stage_error "wire_retype: a rule without a path in [$net getName]" }
      POINT {
        lassign $op - id x y property
        if {$property != 0} { stage_error "wire_retype: a property in [$net getName]" }
        dict set ids $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $op - id x y ext property
        if {$property != 0} { stage_error "wire_retype: a property in [$net getName]" }
        # With three numbers the binding takes the extension form
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      VIA { dict set ids [lindex $op 1] [$encoder addVia [lindex $op 2]] }
      TECH_VIA { dict set ids [lindex $op 1] [$encoder addTechVia [lindex $op 2]] }
      RECT { $encoder addRect {*}[lrange $op 1 4] }
      ITERM { $encoder addITerm [lindex $op 1] }
      BTERM { $encoder addBTerm [lindex $op 1] }
    }
  }
  $encoder end
  # The new wire must be the old one op for op, operand for operand, with
  # only the type bits (0xe0) of its path ops (0 to 2) changed
  set after [wire_raw $wire]
  if {[llength $after] != [llength $before]} {
    stage_error "wire_retype: [$net getName] has [llength $after] raw entries after the change to $type, [llength $before] before"
  }
  foreach {op data} $before {op_after data_after} $after {
    if {$data != $data_after} { stage_error "wire_retype: [$net getName] changed an operand" }
    if {($op & 0x1f) in {0 1 2}} {
      if {($op & 0x1f) != ($op_after & 0x1f)} { stage_error "wire_retype: [$net getName] changed an op" }
    } elseif {$op != $op_after} {
      stage_error "wire_retype: [$net getName] changed an op"
    }
  }
  foreach op [wire_ops $wire] {
    if {[lindex $op 0] in {PATH JUNCTION SHORT VWIRE} && [lindex $op end] ne $type} {
      stage_error "wire_retype: [$net getName] has a [lindex $op end] path after the change to $type"
    }
  }
  return $after
}
