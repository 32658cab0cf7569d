# Steps that an ECO round on a routed block shares: what changed, legalizing
# only that, and routing again the nets it touched

# Each net's pins and each cell's place and master, before the edits
proc eco_net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

proc eco_record { block } {
  global eco_net_before eco_master_before
  array unset eco_net_before
  array unset eco_master_before
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set eco_net_before([$net getName]) [eco_net_signature $net]
  }
  foreach inst [$block getInsts] {
    set eco_master_before([$inst getName]) [[$inst getMaster] getName]
  }
}

# Unchanged cells are locked while the new and resized ones are legalized
proc eco_legalize { block } {
  global eco_master_before
  set movable 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } { continue }
    if { [info exists eco_master_before($name)] && $eco_master_before($name) eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
    } else {
      incr movable
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  puts "ECO: $movable new or resized cells legalized"
}

# Nets whose pins changed or moved lose their wires; returns how many
proc eco_unroute_changed { block } {
  global eco_net_before
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set name [$net getName]
    if { ![info exists eco_net_before($name)] || $eco_net_before($name) ne [eco_net_signature $net] } {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets routed again"
  return $rerouted
}
