read_db $::env(TIES_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# resistances of the technology lef
foreach {layer ohms} $::env(TIES_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

# The solver ties every rectangle of a cell's supply pin to one node, which shorts the rail
# between the pin's fingers. With TIES_PINS rail every cell is swapped to a copy of its master
# whose supply pins keep only the rectangle that spans the cell, so the rail conducts sideways
# through its own metal alone. The kit's masters are frozen and their pins cannot be edited.
if {$::env(TIES_PINS) eq "rail"} {
  set copies [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $copies $name]} {
      set copy [odb::dbMaster_create [$master getLib] ${name}_rail]
      $copy setWidth [$master getWidth]
      $copy setHeight [$master getHeight]
      $copy setType [$master getType]
      $copy setSite [$master getSite]
      foreach mterm [$master getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
        foreach mpin [$mterm getMPins] {
          set pin [odb::dbMPin_create $term]
          set kept 0
          foreach box [$mpin getGeometry] {
            if {$supply && !([$box xMin] <= 0 && [$box xMax] >= [$master getWidth])} {
              continue
            }
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr kept
          }
          if {$supply && $kept != 1} {
            error "$name [$mterm getName]: $kept rectangles span the cell"
          }
        }
      }
      $copy setFrozen
      # the copy shares the timing cell of its master, since swapMaster asks the timer
      $copy staSetCell [$master staCell]
      dict set copies $name $copy
    }
    # the clock tree's buffers are dont_touch; this swap is for the solve only and is never written
    $inst setDoNotTouch 0
    $inst swapMaster [dict get $copies $name]
  }
  puts "masters with rail pins: [dict size $copies]"
}

# supplies
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(TIES_VOLTS)
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# instance power of the run
set watts [dict create]
set stream [open $::env(TIES_POWER)]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $stream
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr loaded
  }
}
puts "instances with power: $loaded"

# The block pins become wires and the source squares become the only pin, so that the net is
# fed at the taps alone.
set net [$block findNet $::env(TIES_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
set bpin [odb::dbBPin_create $bterm]
foreach {layer x0 y0 x1 y1} $::env(TIES_SOURCES) {
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
$bpin setPlacementStatus FIRM

analyze_power_grid -net $::env(TIES_NET) -voltage_file $::env(TIES_OUT).voltage.csv \
  -enable_em -em_outfile $::env(TIES_OUT).current.csv
puts "solved"
