# Reads the marks of the antenna_strict check (one line each, "FAIL|NOTE RULE ratio R at X Y" in
# um) and puts a diode beside every signal input of each standard cell that holds a mark, unless
# one on its net already stands within 5 um. Returns the new diodes.
proc add_marker_diodes {report tag} {
  set block [ord::get_db_block]
  set diode [macro_diode_master]
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line {^CHECK antenna_strict (PASS|FAIL)} $text]} {
    error "no verdict of antenna_strict in $report"
  }
  set bin [ord::microns_to_dbu 20]
  set grid [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $bin}]} {$gx <= [$box xMax] / $bin} {incr gx} {
      for {set gy [expr {[$box yMin] / $bin}]} {$gy <= [$box yMax] / $bin} {incr gy} {
        dict lappend grid "$gx $gy" $inst
      }
    }
  }
  set marked [dict create]
  set macro_marks 0
  foreach {-> verdict ratio x y} [regexp -all -line -inline {^(FAIL|NOTE) \S+ ratio ([\d.]+) at ([\d.]+) ([\d.]+)} $text] {
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set key "[expr {$px / $bin}] [expr {$py / $bin}]"
    set hit ""
    foreach inst [expr {[dict exists $grid $key] ? [dict get $grid $key] : {}}] {
      set box [$inst getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set hit $inst
        if {![[$inst getMaster] isBlock]} {
          break
        }
      }
    }
    if {$hit eq ""} {
      error "antenna mark at $x $y um lies in no instance"
    }
    if {[[$hit getMaster] isBlock]} {
      set pin_name ""
      set pin_distance 0
      foreach iterm [$hit getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lassign [$iterm getAvgXY] found pin_x pin_y
          if {$pin_name eq "" || abs($pin_x - $px) < $pin_distance} {
            set pin_name [[$iterm getMTerm] getName]
            set pin_distance [expr {abs($pin_x - $px)}]
          }
        }
      }
      puts "antenna mark $verdict $ratio at $x $y um inside [$hit getName], nearest input $pin_name, left to its pin diode"
      incr macro_marks
      continue
    }
    dict set marked [$hit getName] $hit
  }
  set added {}
  set near [ord::microns_to_dbu 5]
  dict for {name inst} $marked {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
      }
      # clock pins stay off, since the tree is built and timed
      if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set distance [macro_diode_distance $iterm 0]
      if {$distance >= 0 && $distance <= $near} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set diode_inst [odb::dbInst_create $block $diode antenna_diode_${tag}_[llength $added]]
      $diode_inst setLocation [expr {$x - [$diode getWidth] / 2}] [expr {$y - [$diode getHeight] / 2}]
      $diode_inst setPlacementStatus PLACED
      [$diode_inst findITerm A] connect $net
      lappend added $diode_inst
    }
  }
  puts "antenna marks: [dict size $marked] cells, [llength $added] diodes added, $macro_marks marks inside macros"
  return $added
}
