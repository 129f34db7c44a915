# Spare cells and wire surgery for metal-only changes on a routed block
#
# The caller sets free_layers, the layers whose wire a change may touch, and
# net_prefix, the start of the names of the nets that it creates.

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 721 "ECO: [llength $found] instances match $pattern, not one."
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 722 "ECO: [$inst getName]/$name is missing or unconnected."
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 723 "ECO: net [$net getName] has no driver."
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Wire surgery. A pin that leaves a net takes with it only the branch of wire
# that served it alone, so that the rest of the net, and any wire on the held
# layers, stays as routed.
proc wire_items {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer ""
  set last ""
  while {1} {
    set code [$decoder next]
    switch $code {
      0 - 1 {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set last ""
        if {$code == 1} {
          set last [list [lindex [$decoder getPoint] 0] [lindex [$decoder getPoint] 1] ""]
        }
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {$code == 5} {
          set point [$decoder getPoint_ext]
        }
        set x [lindex $point 0]
        set y [lindex $point 1]
        set extension [expr {$code == 5 ? [lindex $point 2] : ""}]
        if {$last ne ""} {
          lappend items [list segment $layer $type [lindex $last 0] [lindex $last 1] [lindex $last 2] $x $y $extension]
        }
        set last [list $x $y $extension]
      }
      7 {
        set via [$decoder getTechVia]
        lappend items [list via $layer $type [lindex $last 0] [lindex $last 1] $via]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      8 {
        lappend items [list rect $layer $type [lindex $last 0] [lindex $last 1] [$decoder getRect]]
      }
      9 - 10 {}
      12 {
        break
      }
      default {
        utl::error FLW 734 "ECO: wire of [[$wire getNet] getName] holds a kind of shape ($code) that the surgery does not handle."
      }
    }
  }
  return $items
}

# points where an item meets others, by layer
proc item_nodes {item} {
  lassign $item kind layer type x y
  switch $kind {
    segment {
      return [list [list [$layer getName] $x $y] [list [$layer getName] [lindex $item 6] [lindex $item 7]]]
    }
    via {
      set via [lindex $item 5]
      return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
    }
    rect {
      return [list [list [$layer getName] $x $y]]
    }
  }
}

proc on_item {node item} {
  lassign $node layer x y
  lassign $item kind item_layer type x1 y1
  if {$kind ne "segment" || [$item_layer getName] ne $layer} {
    return 0
  }
  set x2 [lindex $item 6]
  set y2 [lindex $item 7]
  expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}
}

proc touches {item node} {
  expr {[lsearch -exact [item_nodes $item] $node] >= 0 || [on_item $node $item]}
}

proc in_pin {node iterm} {
  lassign $node layer x y
  foreach shape [$iterm getGeometries] {
    lassign $shape shape_layer box
    if {[$shape_layer getName] eq $layer && $x >= [$box xMin] && $x <= [$box xMax] \
      && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc cut_pin {iterm} {
  set net [$iterm getNet]
  set wire [$net getWire]
  reconnect $iterm NULL
  if {$wire eq "NULL"} {
    return
  }
  set items [wire_items $wire]
  set others [$net getITerms]

  # Leaves that reach no remaining pin are taken off one by one, starting at
  # the pin that left. Patches go with the last wire or via at their point.
  set removed {}
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < [llength $items]} {incr index} {
      if {$index in $removed} {
        continue
      }
      set item [lindex $items $index]
      set nodes [item_nodes $item]
      set keep 0
      set front 0
      foreach node $nodes {
        if {[in_pin $node $iterm]} {
          set front 1
        }
        foreach other $others {
          if {[in_pin $node $other]} {
            set keep 1
          }
        }
      }
      if {$keep} {
        continue
      }
      set joined {}
      for {set other 0} {$other < [llength $items]} {incr other} {
        if {$other == $index} {
          continue
        }
        set other_item [lindex $items $other]
        set contact 0
        foreach node $nodes {
          if {[touches $other_item $node]} {
            set contact 1
            if {$other ni $removed && [lindex $other_item 0] ne "rect"} {
              dict set joined $node 1
            }
          }
        }
        foreach node [item_nodes $other_item] {
          if {[on_item $node $item]} {
            set contact 1
            if {$other ni $removed && [lindex $other_item 0] ne "rect" && [lsearch -exact $nodes $node] < 0} {
              dict set joined interior 1
            }
          }
        }
        if {$contact && $other in $removed} {
          set front 1
        }
      }
      if {!$front} {
        continue
      }
      set limit [expr {[lindex $item 0] eq "rect" ? 0 : 1}]
      if {[dict size $joined] <= $limit && ![dict exists $joined interior]} {
        lappend removed $index
        set changed 1
      }
    }
  }

  for {set index 0} {$index < [llength $items]} {incr index} {
    set nodes [item_nodes [lindex $items $index]]
    if {$index in $removed} {
      foreach node $nodes {
        if {[lindex $node 0] ni $::free_layers} {
          utl::error FLW 735 "ECO: cutting [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off [$net getName]\
            would remove wire on [lindex $node 0]."
        }
      }
    } else {
      foreach node $nodes {
        if {[in_pin $node $iterm]} {
          utl::error FLW 739 "ECO: wire of [$net getName] still reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
        }
      }
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set index 0} {$index < [llength $items]} {incr index} {
    if {$index in $removed} {
      continue
    }
    lassign [lindex $items $index] kind layer type x y
    $encoder newPath $layer $type
    switch $kind {
      segment {
        lassign [lindex $items $index] kind layer type x1 y1 extension1 x2 y2 extension2
        if {$extension1 eq ""} {
          $encoder addPoint $x1 $y1
        } else {
          $encoder addPoint $x1 $y1 $extension1
        }
        if {$extension2 eq ""} {
          $encoder addPoint $x2 $y2
        } else {
          $encoder addPoint $x2 $y2 $extension2
        }
      }
      via {
        $encoder addPoint $x $y
        $encoder addTechVia [lindex [lindex $items $index] 5]
      }
      rect {
        $encoder addPoint $x $y
        $encoder addRect {*}[lindex [lindex $items $index] 5]
      }
    }
  }
  $encoder end
  lappend ::cut_nets [$net getName]
  utl::info FLW 736 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] cut off [$net getName],\
    [llength $removed] of [llength $items] wire items removed."
}

# Free spares: every input, and a flop's D, still on a tie net of its group
proc free_spare {inst} {
  if {![string match spare_* [$inst getName]] || [$inst getName] in $::used} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $name ne "D"} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || ![string match spare_*_low_* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

proc spares {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]] && [free_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $inputs
}

proc nearest {candidates reference} {
  set best ""
  foreach inst $candidates {
    set length [distance $inst $reference]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 729 "ECO: no free spare left near [$reference getName]."
  }
  return $best
}

set used {}

# Spares and their tie nets are dont_touch, lifted around each change of a
# connection and set again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set objects [list $inst]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  if {$net ne "NULL"} {
    lappend objects $net
  }
  set held {}
  foreach object $objects {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $objects state $held {
    $object setDoNotTouch $state
  }
}

# A net that gains a pin is routed again by the incremental global route,
# which takes its wire off the held layers, so such a net must have none.
proc held_wire {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  foreach item [wire_items [$net getWire]] {
    foreach node [item_nodes $item] {
      if {[lindex $node 0] ni $::free_layers} {
        return 1
      }
    }
  }
  return 0
}


proc join_pin {iterm net} {
  if {[held_wire $net]} {
    utl::error FLW 742 "ECO: [$net getName] has wire on a held layer and cannot take a new pin."
  }
  reconnect $iterm $net
  lappend ::joined_nets [$net getName]
}

proc new_net {name driver_pin} {
  set net [odb::dbNet_create [ord::get_db_block] ${::net_prefix}$name]
  reconnect $driver_pin $net
  lappend ::new_nets [$net getName]
  return $net
}
