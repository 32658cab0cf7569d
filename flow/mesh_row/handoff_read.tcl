# Hand-off views read back as chip integration reads them: the abstract and the
# timing models in openroad, the netlists, parasitics and constraints in sta

set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_VIEWS)

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# Runs a command with the tool's messages caught, and returns them
proc caught {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if { $failed } {
    if { [string trim $text] ne "" } {
      puts [join [lrange [split [string trim $text] "\n"] end-9 end] "\n"]
    }
    fail "[lindex $command end]: $message"
  }
  return $text
}

proc not_found {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {not found}]
}

switch $::env(HANDOFF_READ) {

  views {
    # Abstract
    read_lef $::env(HANDOFF_TECH_LEF)
    caught [list read_lef $views/$design.lef]
    set master [[ord::get_db] findMaster $design]
    if { $master eq "NULL" } {
      fail "$design.lef has no macro $design"
    }
    if { [$master getType] ne "BLOCK" } {
      fail "$design.lef describes $design as [$master getType], not BLOCK"
    }
    set lef_pins {}
    set supply {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if { [$mterm getSigType] in {POWER GROUND} } {
        set shapes 0
        foreach mpin [$mterm getMPins] {
          incr shapes [llength [$mpin getGeometry]]
        }
        dict set supply $name $shapes
      } else {
        dict set lef_pins $name [string tolower [$mterm getIoType]]
      }
    }
    foreach net {VDD VSS} {
      if { ![dict exists $supply $net] || [dict get $supply $net] == 0 } {
        fail "$design.lef has no $net pin shapes"
      }
    }
    puts [format "Read %s: macro %s, %.3f by %.3f um, %d signal pins, VDD %d and VSS %d shapes" \
      $design.lef $design [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
      [dict size $lef_pins] [dict get $supply VDD] [dict get $supply VSS]]

    # Timing models, each against the abstract's pins
    foreach corner $::env(HANDOFF_CORNERS) {
      set model $views/${design}_$corner.lib
      caught [list read_liberty $model]
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if { $cell eq "" } {
        fail "[file tail $model] has no cell $design in library ${design}_$corner"
      }
      set lib_pins {}
      set ports [$cell liberty_port_iterator]
      while { [$ports has_next] } {
        set port [$ports next]
        if { [$port is_bus] } {
          set members [$port member_iterator]
          while { [$members has_next] } {
            set member [$members next]
            dict set lib_pins [$member name] [get_property $member direction]
          }
          $members finish
        } elseif { [$port name] ni {VDD VSS} } {
          dict set lib_pins [$port name] [get_property $port direction]
        }
      }
      $ports finish
      set missing {}
      set turned {}
      foreach {pin direction} $lef_pins {
        if { ![dict exists $lib_pins $pin] } {
          lappend missing $pin
        } elseif { [dict get $lib_pins $pin] ne $direction } {
          lappend turned $pin
        }
      }
      set extra {}
      foreach pin [dict keys $lib_pins] {
        if { ![dict exists $lef_pins $pin] } {
          lappend extra $pin
        }
      }
      if { [llength $missing] || [llength $extra] } {
        fail "[file tail $model] lacks [llength $missing] pins of the abstract ([lrange $missing 0 4])\
          and has [llength $extra] that it does not ([lrange $extra 0 4])"
      }
      if { [llength $turned] } {
        fail "[file tail $model] and $design.lef differ in the direction of [llength $turned] pins,\
          such as [lrange $turned 0 4]"
      }
      regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $model] -> voltage
      regexp {nom_temperature\s*:\s*([-0-9.]+)} [read_text $model] -> temperature
      puts [format "Read %s: cell %s, %d signal pins as in the abstract, %s V, %s C" [file tail $model] \
        [get_full_name $cell] [dict size $lib_pins] $voltage $temperature]
    }
  }

  timing {
    set corner $::env(HANDOFF_CORNER)
    set stop $::env(HANDOFF_STOP_MODULE)
    set instances $::env(HANDOFF_INSTANCES)
    foreach library $::env(HANDOFF_LIBS) {
      read_liberty $library
    }

    # Netlists, the stop's beside the row's
    caught [list read_verilog $views/$design.v]
    caught [list read_verilog $views/$stop.v]
    if { ![link_design $design] } {
      fail "$design.v and $stop.v do not link as $design"
    }
    foreach name $instances {
      set instance [get_cells -quiet $name]
      if { $instance eq "" } {
        fail "$design.v has no instance $name"
      }
      set children [$instance child_iterator]
      set leaves 0
      while { [$children has_next] } {
        $children next
        incr leaves
      }
      $children finish
      if { [get_property $instance ref_name] ne $stop || $leaves == 0 } {
        fail "$name is [get_property $instance ref_name] with $leaves cells, not $stop from $stop.v"
      }
    }
    set leaves 0
    set unlinked {}
    foreach instance [get_cells -hierarchical *] {
      if { ![$instance is_leaf] } {
        continue
      }
      incr leaves
      if { [$instance liberty_cell] ne "NULL" } {
        continue
      }
      set pins [$instance pin_iterator]
      while { [$pins has_next] } {
        set pin [$pins next]
        if { ![$pin is_pwr_gnd] && [$pin net] ne "NULL" } {
          lappend unlinked [get_full_name $instance]
          break
        }
      }
      $pins finish
    }
    if { [llength $unlinked] } {
      fail "[llength $unlinked] cells of the netlists have no Liberty cell, such as [lrange $unlinked 0 4]"
    }
    puts "Read $design.v and $stop.v at $corner: [llength $instances] $stop instances, $leaves leaf cells"

    # Parasitics of both levels, the stop's once for each instance
    set row_spef $views/${design}_$corner.spef
    set stop_spef $views/${stop}_$corner.spef
    set unmatched [not_found [caught [list read_spef $row_spef]]]
    foreach name $instances {
      lappend unmatched {*}[not_found [caught [list read_spef -path $name $stop_spef]]]
    }
    if { [llength $unmatched] } {
      fail "[llength $unmatched] SPEF names not in the netlists, such as [lrange $unmatched 0 2]"
    }
    set report [caught {report_parasitic_annotation -report_unannotated}]
    if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated] } {
      fail "no driver counts in the parasitic annotation report"
    }
    # A driver with no load, such as a clock tree's dummy load, has no net to annotate
    set loaded {}
    set listing 0
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if { [string match "Found * unannotated drivers*" $name] || [string match "Found * partially *" $name] } {
        set listing 1
        continue
      }
      if { !$listing || $name eq "" } {
        continue
      }
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" } {
        set pin [[sta::top_instance] find_pin $name]
      }
      if { $pin eq "NULL" } {
        lappend loaded $name
        continue
      }
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      if { [$edges has_next] } {
        lappend loaded $name
      }
      $edges finish
    }
    if { [llength $loaded] } {
      fail "[llength $loaded] loaded drivers unannotated or partly annotated at $corner, such as [lrange $loaded 0 4]"
    }
    puts "Read [file tail $row_spef] and [file tail $stop_spef] on [llength $instances] instances:\
      every loaded driver annotated, $unannotated unloaded left out"

    # Mode constraints, read after the parasitics with the tree taken as built
    if { [info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne "" } {
      set sdc $::env(HANDOFF_SDC)
      set ::clock_tree_built 1
      set messages [caught [list read_sdc $sdc]]
      set unmatched [not_found $messages]
      if { [llength $unmatched] } {
        fail "[file tail $sdc] names [llength $unmatched] objects missing from the netlists: [lrange $unmatched 0 2]"
      }
      set clocks [lmap clock [all_clocks] { get_full_name $clock }]
      if { ![llength $clocks] } {
        fail "[file tail $sdc] defines no clock"
      }
      puts "Read [file tail $sdc] at $corner: clocks $clocks,\
        [llength [lsearch -all -regexp [split $messages "\n"] {^Warning}]] warnings"
    }
  }

  default {
    fail "unknown read-back step $::env(HANDOFF_READ)"
  }
}
