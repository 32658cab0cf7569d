# Static IR of each stop instance with the row's drop at its pins (steps run by scripts/ir_instances.sh)

set step $::env(IR_STEP)
set out $::env(IR_OUT)
file mkdir $out

# Every cell but a macro is named after its database id, in every step, so that the simulation,
# the power and the drop all use one name for it.
proc name_cells_by_id { block } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { ![$inst rename "c[$inst getId]"] } {
      utl::error FLW 901 "Cannot rename [$inst getName]."
    }
  }
}

# Each cell's own name against the name by id, for the maps
proc write_cell_names { block path } {
  set handle [open $path w]
  puts $handle "id,name"
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      puts $handle "[$inst getId],[$inst getName]"
    }
  }
  close $handle
}

# Cells added after the grid (the clock tree, hold buffers) may not be on the supply nets yet
proc connect_supplies { block } {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr open
      }
    }
  }
  if { $open } {
    global_connect
    puts "Supply pins joined by global_connect: $open"
  }
}

proc read_csv_rows { path } {
  set rows {}
  set handle [open $path]
  gets $handle
  while { [gets $handle line] >= 0 } {
    lappend rows [split $line ,]
  }
  close $handle
  return $rows
}

switch $step {

  netlist {
    # Simulation netlist
    read_db $::env(IR_ODB)
    set block [ord::get_db_block]
    set physical {}
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signal_pins
        }
      }
      if { $signal_pins == 0 } {
        dict set physical [$master getName] 1
      } elseif { ![$master isBlock] } {
        dict set cells [$master getName] 1
      }
    }
    name_cells_by_id $block
    set handle [open $::env(IR_CELLS) w]
    puts $handle [join [dict keys $cells] \n]
    close $handle
    write_verilog -remove_cells [dict keys $physical] $::env(IR_NETLIST)
    puts "Netlist [$block getName]: [llength [$block getInsts]] instances, [dict size $cells] cell types"
  }

  power {
    # Power of every cell from the power-virus activity of one instance (one scope of the SAIF),
    # at the typical corner
    set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                     SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
        read_liberty $dir/asap7sc7p5t_[format $group $vt]
      }
    }
    if { [info exists ::env(IR_MACRO_LIB)] } {
      read_liberty $::env(IR_MACRO_LIB)
    }
    read_db $::env(IR_ODB)
    read_sdc $::env(IR_SDC)
    if { [info exists ::env(IR_SPEF)] } {
      read_spef $::env(IR_SPEF)
    } else {
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
      estimate_parasitics -placement
    }
    set block [ord::get_db_block]
    name_cells_by_id $block
    set scene [sta::cmd_scene]

    foreach {name scope} $::env(IR_SCOPES) {
      read_saif -scope $scope $::env(IR_SAIF)
      report_activity_annotation > $out/$name.annotation.txt
      set handle [open $out/$name.annotation.txt]
      set annotation [read $handle]
      close $handle
      if { ![regexp {saif\s+(\d+)} $annotation -> annotated]
           || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated] } {
        utl::error FLW 902 "No activity annotation report for $name."
      }
      # The same share of pins as sign-off's power check must have simulated activity
      set share [expr { $annotated / double($annotated + $unannotated) }]
      if { $share < 0.95 } {
        utl::error FLW 903 "Only [format %.1f [expr { 100 * $share }]]% of the pins of $name have activity."
      }

      set handle [open $out/$name.csv w]
      puts $handle "id,name,master,power_w"
      set total 0.0
      foreach inst [sta::network_leaf_instances] {
        set db_inst [sta::sta_to_db_inst $inst]
        set master [$db_inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        set power [lindex [sta::instance_power $inst $scene] 3]
        set total [expr { $total + $power }]
        puts $handle "[$db_inst getId],[$db_inst getName],[$master getName],$power"
      }
      close $handle
      puts [format "Power %s: %.3f mW, %.1f%% of the pins annotated" $name [expr { 1e3 * $total }] \
              [expr { 100 * $share }]]
    }
  }

  stop {
    # The stop's grid fed at its M6 supply pins, each cell drawing its share of one instance's
    # power. No Liberty is read, so the grid analysis takes only the powers given here.
    read_db $::env(IR_ODB)
    set block [ord::get_db_block]
    connect_supplies $block
    write_cell_names $block $out/names.csv
    name_cells_by_id $block
    set scale $::env(IR_SCALE)
    set supply $::env(IR_SUPPLY)
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0

    set cells 0
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        incr cells
      }
    }
    foreach name $::env(IR_INSTANCES) {
      set powers [read_csv_rows $::env(IR_POWER_DIR)/$name.csv]
      if { [llength $powers] != $cells } {
        utl::error FLW 910 "$name has the power of [llength $powers] cells, the stop has $cells."
      }
      set total 0.0
      foreach row $powers {
        lassign $row id cell master power
        set power [expr { $scale * $power }]
        set total [expr { $total + $power }]
        set_pdnsim_inst_power -inst c$id -power $power
      }
      puts [format "Stop %s: %.3f mW at %s times power-virus power" $name [expr { 1e3 * $total }] $scale]

      foreach net {VDD VSS} {
        analyze_power_grid -net $net -voltage_file $out/${name}_$net.voltage.csv \
          -enable_em -em_outfile $out/${name}_$net.current.csv

        # Current that enters the stop at each M6 to M5 via, which the row's grid must deliver
        set taps {}
        foreach row [read_csv_rows $out/${name}_$net.current.csv] {
          lassign $row layer0 x0 y0 layer1 x1 y1 current
          if { [lsort [list $layer0 $layer1]] ne {M5 M6} } {
            continue
          }
          set point "$x0 $y0"
          if { ![dict exists $taps $point] } {
            dict set taps $point 0.0
          }
          dict set taps $point [expr { [dict get $taps $point] + abs($current) }]
        }
        set handle [open $out/${name}_$net.taps.csv w]
        puts $handle "x_um,y_um,current_a"
        set drawn 0.0
        dict for {point current} $taps {
          puts $handle "[join $point ,],$current"
          set drawn [expr { $drawn + $current }]
        }
        close $handle
        file delete $out/${name}_$net.current.csv
        # The taps must carry the whole current that the cells draw
        set expected [expr { $total / $supply }]
        if { abs($drawn - $expected) > 0.01 * $expected } {
          utl::error FLW 904 [format "%s %s: the M6 taps carry %.4f A against %.4f A drawn." \
                                $name $net $drawn $expected]
        }
        puts [format "Stop %s %s: %d taps carry %.2f mA" $name $net [dict size $taps] [expr { 1e3 * $drawn }]]
      }
    }
  }

  row {
    # The row's grid fed at the bump sites, each stop instance drawing at its taps the current that
    # its own grid needs there, and the row's own cells drawing their power
    read_db $::env(IR_ODB)
    set db [ord::get_db]
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    connect_supplies $block
    write_cell_names $block $out/names.csv
    name_cells_by_id $block
    set scale $::env(IR_SCALE)
    set supply $::env(IR_SUPPLY)
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0

    # The platform gives M8 and M9 no resistance. Their ohms a square are the extraction rules'
    # ohms per um of a minimum-width wire times that width.
    foreach {layer_name resistance} [list M8 $::env(IR_M8_OHM_PER_UM) M9 $::env(IR_M9_OHM_PER_UM)] {
      set layer [$tech findLayer $layer_name]
      $layer setResistance [expr { $resistance * [$layer getWidth] / double([$tech getDbUnitsPerMicron]) }]
    }

    # Fault runs take one bump's straps, with their vias and pins, out of the grid. A bump
    # lands on three M9 straps within its 10 um pad, so every shape within 5 um of its site goes.
    if { [info exists ::env(IR_REMOVE_STRAP)] } {
      lassign $::env(IR_REMOVE_STRAP) layer_name net_name x
      set low [ord::microns_to_dbu [expr { $x - 5.0 }]]
      set high [ord::microns_to_dbu [expr { $x + 5.0 }]]
      set removed 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] } {
            set via [$box getTechVia]
            if { $via eq "NULL" } {
              set via [$box getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          if { $layer_name in $layers && [$box xMax] >= $low && [$box xMin] <= $high } {
            odb::dbSBox_destroy $box
            incr removed
          }
        }
      }
      foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if { [[$box getTechLayer] getName] eq $layer_name && [$box xMax] >= $low && [$box xMin] <= $high } {
              odb::dbBPin_destroy $bpin
              incr removed
              break
            }
          }
        }
      }
      puts "Fault: $removed $layer_name shapes, vias and pins of $net_name within 5 um of x = $x um removed"
    }

    # Tap cells, one M6 pin each on VDD or on VSS. They come from a LEF, so that the timing
    # network knows them as it knows every other cell.
    set pin_size 0.096
    set handle [open $out/taps.lef w]
    puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach {net_name use} {VDD POWER VSS GROUND} {
      puts $handle "MACRO ir_tap_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $pin_size BY $pin_size ;"
      puts $handle "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
      puts $handle "        RECT 0 0 $pin_size $pin_size ;\n    END\n  END $net_name\nEND ir_tap_$net_name"
    }
    puts $handle "END LIBRARY"
    close $handle
    read_lef $out/taps.lef
    foreach net_name {VDD VSS} {
      set tap_master($net_name) [$db findMaster ir_tap_$net_name]
    }
    set pin_size [ord::microns_to_dbu $pin_size]

    set die [$block getDieArea]
    set handle [open $out/die.csv w]
    puts $handle "width_um,height_um\n[ord::dbu_to_microns [$die dx]],[ord::dbu_to_microns [$die dy]]"
    close $handle

    # Each stop's M6 pins become wires of the row's nets, so that they spread the current
    # between the row's vias, and its taps draw the current of its own grid
    set index [open $out/taps.csv w]
    puts $index "tap,instance,net,x_um,y_um,current_a"
    set stops [open $out/stops.csv w]
    puts $stops "instance,x_um,y_um,width_um,height_um"
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set name [$inst getName]
      set origin [$inst getLocation]
      if { [$inst getOrient] ne "R0" } {
        utl::error FLW 905 "$name is not placed R0."
      }
      set sizes [list {*}$origin [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
      puts $stops [join [concat $name [lmap size $sizes { ord::dbu_to_microns $size }]] ,]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL" } {
          continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            odb::dbSBox_create $swire [$box getTechLayer] \
              [expr { [$box xMin] + [lindex $origin 0] }] [expr { [$box yMin] + [lindex $origin 1] }] \
              [expr { [$box xMax] + [lindex $origin 0] }] [expr { [$box yMax] + [lindex $origin 1] }] STRIPE
          }
        }
        $iterm disconnect

        set net_name [$net getName]
        set count 0
        foreach row [read_csv_rows $::env(IR_STOP_DIR)/${name}_$net_name.taps.csv] {
          lassign $row x y current
          set tap [odb::dbInst_create $block $tap_master($net_name) ir_tap_${name}_${net_name}_$count]
          $tap setLocation [expr { [ord::microns_to_dbu $x] + [lindex $origin 0] - $pin_size / 2 }] \
            [expr { [ord::microns_to_dbu $y] + [lindex $origin 1] - $pin_size / 2 }]
          $tap setPlacementStatus PLACED
          [$tap findITerm $net_name] connect $net
          set_pdnsim_inst_power -inst [$tap getName] -power [expr { $current * $supply }]
          puts $index "[$tap getName],$name,$net_name,$x,$y,$current"
          incr count
        }
        if { $count == 0 } {
          utl::error FLW 906 "No taps for $name $net_name."
        }
      }
    }
    close $index
    close $stops

    # The row's own cells
    set total 0.0
    foreach row [read_csv_rows $::env(IR_POWER_DIR)/row.csv] {
      lassign $row id cell master power
      set power [expr { $scale * $power }]
      set total [expr { $total + $power }]
      set_pdnsim_inst_power -inst c$id -power $power
    }
    puts [format "Row's own cells: %.3f mW at %s times power-virus power" [expr { 1e3 * $total }] $scale]

    # Supply at the bump sites, one point each on the top strap layer, as sign-off feeds the row
    set handle [open $::env(IR_SOURCES)]
    set sources [read $handle]
    close $handle
    foreach net_name {VDD VSS} {
      set top_layer ""
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if { ![$box isVia] && ($top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]) } {
            set top_layer $layer
          }
        }
      }
      if { ![regexp "sources\\.$net_name\\s*=\\s*(\\\[\[^\n\]*\\\])" $sources -> sites] } {
        utl::error FLW 907 "No $net_name sources in $::env(IR_SOURCES)."
      }
      set voltage [expr { $net_name eq "VDD" ? $supply : 0.0 }]
      set handle [open $out/$net_name.vsrc w]
      set count 0
      foreach {- layer_name x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $sites] {
        if { $layer_name ne [$top_layer getName] } {
          utl::error FLW 911 "Bump site ($x, $y) of $net_name is on $layer_name, not on the top straps."
        }
        puts $handle "$x,$y,0.0,$voltage"
        incr count
      }
      close $handle
      if { $count == 0 } {
        utl::error FLW 908 "No $net_name bump sites read from $::env(IR_SOURCES)."
      }
      puts "$net_name: $count bump sites"
      analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/row_$net_name.voltage.csv
    }
  }

  default {
    utl::error FLW 909 "Unknown step $step."
  }
}
