# Boxes of a placed database for the layout picture, one line each:
# group x0 y0 x1 y1 in um
source flow/$::env(DESIGN)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]
proc um {value} { return [format %.3f [ord::dbu_to_microns $value]] }
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
# Units by name, then spread to the unnamed gates through the nets they drive
set unit {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> name]} { dict set unit $inst $name }
}
for {set pass 0} {$pass < 12} {incr pass} {
  set found 0
  foreach inst [$block getInsts] {
    if {[dict exists $unit $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[dict exists $unit $other]} {
          dict set unit $inst [dict get $unit $other]
          incr found
          break
        }
      }
      if {[dict exists $unit $inst]} break
    }
  }
  if {!$found} break
}

# Cells named in the file IMAGE_MARK, one a line, are drawn last in a
# colour of their own, to show what an ECO added.
set mark_names {}
if {[info exists ::env(IMAGE_MARK)]} {
  set file [open $::env(IMAGE_MARK)]
  foreach line [split [read $file] \n] {
    if {$line ne ""} { dict set mark_names $line 1 }
  }
  close $file
}
set marked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set name [$inst getName]
  if {[dict exists $mark_names $name]} {
    lappend marked $inst
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match clk* $name] || [string match ICG* [$master getName]]} {
    set group clock
  } elseif {[dict exists $unit $inst]} {
    set group [dict get $unit $inst]
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
# A cell is a few pixels wide at the picture's scale, so each marked one is
# drawn 1 um larger on every side.
set grow [ord::microns_to_dbu 1.0]
foreach inst $marked {
  set box [$inst getBBox]
  puts $out "added [um [expr {[$box xMin] - $grow}]] [um [expr {[$box yMin] - $grow}]] [um [expr {[$box xMax] + $grow}]] [um [expr {[$box yMax] + $grow}]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
close $out
