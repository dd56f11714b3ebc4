# SPARE CELLS
set spare_kinds {
  flop  sg13g2_sdfrbpq_1 {D Q RESET_B}
  mux2  sg13g2_mux2_2    {A0 A1 S X}
  nand2 sg13g2_nand2_2   {A B Y}
  nor2  sg13g2_nor2_2    {A B Y}
  inv   sg13g2_inv_2     {A Y}
  and2  sg13g2_and2_2    {A B X}
  or2   sg13g2_or2_2     {A B X}
  xor2  sg13g2_xor2_1    {A B X}
  a21oi sg13g2_a21oi_1   {A1 A2 B1 Y}
  o21ai sg13g2_o21ai_1   {A1 A2 B1 Y}
  a22oi sg13g2_a22oi_1   {A1 A2 B1 B2 Y}
  buf   sg13g2_buf_4     {A X}
  diode sg13g2_antennanp {A}
}
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set repeater_length 400.0   ;# um, longer new wiring gets a spare buffer
set weak_branch_length 100.0   ;# um, a longer branch on a base net with an x1 driver is buffered
set max_fanout 8

foreach {kind master_name pins} $spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name for spare kind $kind"
  }
  foreach pin $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      error "ECO: $master_name has no pin $pin"
    }
  }
  dict set kind_of_master $master_name $kind
  dict set kind_pins $kind $pins
}

# WIRE SIGNATURES
# Length and checksum of the raw wire encoding of every net, so that a rerouted net is told from a held
# one.
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    set data {}
    if {$wire ne "NULL"} {
      set size [$wire length]
      for {set index 0} {$index < $size} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set signatures [$net getName] [list [string length $data] [zlib crc32 $data]]
  }
  return $signatures
}

proc net_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
  }
  return [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# PLACEMENT DIGEST
# Count and checksum of every instance's master, place, orientation and status: a metal-only change
# leaves them all as they were.
proc placement_digest {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [list [llength $lines] [zlib crc32 [join [lsort $lines] \n]]]
}

# PINS AND DISTANCES
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend points [iterm_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_distance {point points} {
  set best Inf
  foreach other $points {
    set best [expr {min($best, [distance $point $other])}]
  }
  return $best
}

proc hpwl {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc net_hpwl {net} {
  return [hpwl [net_points $net]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# PATCH
# The logic step's JSON, read by Python into one line a record. Unknown keys stop the ECO, since a field
# that is not read would be silently dropped.
set patch_reader {
import json, sys
patch = json.load(open(sys.argv[1]))
unknown = set(patch) - {"cells", "rewire"}
if unknown:
    sys.exit("unknown patch keys: %s" % sorted(unknown))
for cell in patch.get("cells", []):
    unknown = set(cell) - {"name", "kind", "pins", "register"}
    if unknown or not {"name", "kind", "pins"} <= set(cell):
        sys.exit("bad patch cell: %s" % cell)
    fields = ["cell", cell["name"], cell["kind"], cell.get("register", "")]
    for pin, net in cell["pins"].items():
        fields += [pin, net]
    print("\t".join(fields))
for item in patch.get("rewire", []):
    if set(item) != {"inst", "pin", "net"}:
        sys.exit("bad patch rewire: %s" % item)
    print("\t".join(["rewire", item["inst"], item["pin"], item["net"]]))
}

proc read_patch {path} {
  global patch_reader kind_pins
  if {![file exists $path]} {
    error "ECO: no patch at $path"
  }
  set cells [dict create]
  set rewires {}
  foreach line [split [exec python3 -c $patch_reader $path] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      cell {
        lassign $fields - name kind register
        if {![dict exists $kind_pins $kind] || $kind eq "diode"} {
          error "ECO: patch cell $name has kind $kind, which no spare has"
        }
        if {[dict exists $cells $name]} {
          error "ECO: patch cell $name is given twice"
        }
        set pins [lrange $fields 4 end]
        set allowed [dict get $kind_pins $kind]
        foreach {pin net} $pins {
          if {$pin ni $allowed} {
            error "ECO: patch cell $name ($kind) names pin $pin, not one of $allowed"
          }
        }
        dict set cells $name [dict create kind $kind register $register pins $pins]
      }
      rewire {
        lappend rewires [lrange $fields 1 3]
      }
      default {
        error "ECO: unparsed patch line: $line"
      }
    }
  }
  return [list $cells $rewires]
}

# Instance names in the database escape brackets, which a patch may or may not do.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $net
}

# SPARE INVENTORY
# A spare is free while its data pins sit on a tie net or on nothing, its gate output drives nothing, and
# a flop's output reaches only scan inputs. A flop's clock and scan pins stay as the base wired them, and
# its reset too unless the patch names a reset net.
proc is_tie_net {net} {
  global tie_masters tie_nets
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {![dict exists $tie_nets $name]} {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
        set tied 1
      }
    }
    dict set tie_nets $name $tied
  }
  return [dict get $tie_nets $name]
}
set tie_nets [dict create]

proc spare_is_free {inst kind} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin in {CLK RESET_B SCD SCE}} {
      continue
    }
    if {[is_tie_net $net]} {
      continue
    }
    if {$kind eq "flop" && $pin eq "Q"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "SCD"} {
          return 0
        }
      }
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      continue
    }
    return 0
  }
  return 1
}

proc spare_inventory {} {
  global kind_of_master
  set spares [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $kind_of_master $master]} {
      continue
    }
    set kind [dict get $kind_of_master $master]
    if {![regexp {^spare_([^_]+)_} $name -> cluster]} {
      set cluster ?
    }
    set free [expr {[spare_is_free $inst $kind] && $name ni $::blocked_spares}]
    dict set spares $name [dict create inst $inst kind $kind cluster $cluster free $free point [inst_point $inst]]
  }
  return $spares
}

# Nearest free spare of a kind to a set of anchors: a list of point lists, one per pin, each reached at its
# nearest point. A repeater takes the farthest reach instead of the sum, which is the same anywhere between
# two anchors.
proc take_spare {kind anchors {measure sum}} {
  global spares
  set best ""
  set best_cost Inf
  dict for {name spare} $spares {
    if {![dict get $spare free] || [dict get $spare kind] ne $kind} {
      continue
    }
    set point [dict get $spare point]
    set cost 0.0
    foreach points $anchors {
      set reach [nearest_distance $point $points]
      set cost [expr {$measure eq "sum" ? $cost + $reach : max($cost, $reach)}]
    }
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare of kind $kind left"
  }
  dict set spares $best free 0
  return [dict get $spares $best inst]
}

# MAPPING
# Cells with the most nets of local reach already placed go first: a reset or enable net that runs across
# the level tells nothing of where a cell belongs. A base net whose driver is an x1 logic cell counts four
# times, since a long branch slows every path through it.
proc map_patch_cells {cells rewires} {
  global spares repeater_length
  set placed [dict create]
  foreach rewire $rewires {
    lassign $rewire inst_name pin net_name
    if {[string match eco_* $net_name]} {
      set inst [find_inst $inst_name]
      if {$inst eq "NULL"} {
        error "ECO: rewire names instance $inst_name, which the base does not have"
      }
      dict lappend placed $net_name [inst_point $inst]
    }
  }
  set mapped [dict create]
  set pending [dict keys $cells]
  while {[llength $pending]} {
    set best ""
    set best_anchors {}
    foreach cell $pending {
      set anchors {}
      foreach {pin net_name} [dict get $cells $cell pins] {
        if {[dict exists $placed $net_name]} {
          lappend anchors [dict get $placed $net_name]
        } elseif {![string match eco_* $net_name]} {
          set net [find_net $net_name]
          if {$net eq "NULL"} {
            error "ECO: patch cell $cell names net $net_name, which the base does not have"
          }
          set points {}
          foreach copy [net_copies $net] {
            lappend points {*}[net_points $copy]
          }
          if {[llength $points]} {
            lappend anchors $points
            set driver [net_driver $net]
            if {$driver ne "" && [regexp {_1$} [[[$driver getInst] getMaster] getName]]
                && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
              lappend anchors $points $points $points
            }
          }
        }
      }
      set local [llength [lmap points $anchors {expr {[hpwl $points] <= 2 * $repeater_length ? 1 : [continue]}}]]
      if {$best eq "" || $local > $best_local} {
        set best $cell
        set best_anchors $anchors
        set best_local $local
      }
    }
    if {![llength $best_anchors]} {
      set all {}
      dict for {net_name points} $placed {
        lappend all {*}$points
      }
      if {![llength $all]} {
        error "ECO: patch cell $best reaches no net of the base"
      }
      set best_anchors [list $all]
    }
    set inst [take_spare [dict get $cells $best kind] $best_anchors]
    dict set mapped $best $inst
    foreach {pin net_name} [dict get $cells $best pins] {
      if {[string match eco_* $net_name]} {
        dict lappend placed $net_name [inst_point $inst]
      }
    }
    set pending [lsearch -all -inline -not -exact $pending $best]
  }
  return [improve_mapping $cells $rewires $mapped]
}

# The greedy order leaves late cells far from their nets. Each cell then moves to a free spare of its
# kind, or changes places with a mapped one, wherever that lowers the weighted distance to its nets.
proc cell_anchors {cell cells mapped rewire_points base_anchors} {
  set anchors {}
  foreach {pin net_name} [dict get $cells $cell pins] {
    if {[string match eco_* $net_name]} {
      # A net that a base register's D pin is moved to ends a path of the base's own logic, the latest
      # signal at that register: the cell that drives it counts its distance four times.
      if {[dict exists $rewire_points $net_name]} {
        lappend anchors 4 [dict get $rewire_points $net_name]
      }
      set points {}
      dict for {other inst} $mapped {
        if {$other ne $cell && [lsearch -exact [dict get $cells $other pins] $net_name] >= 0} {
          lappend points [inst_point $inst]
        }
      }
      if {[llength $points]} {
        lappend anchors 1 $points
      }
    } elseif {[dict exists $base_anchors $net_name]} {
      lappend anchors {*}[dict get $base_anchors $net_name]
    }
  }
  return $anchors
}

proc anchor_cost {anchors point} {
  set cost 0.0
  foreach {weight points} $anchors {
    set cost [expr {$cost + $weight * [nearest_distance $point $points]}]
  }
  return $cost
}

proc improve_mapping {cells rewires mapped} {
  global spares
  set rewire_points [dict create]
  foreach rewire $rewires {
    lassign $rewire inst_name pin net_name
    if {[string match eco_* $net_name]} {
      dict lappend rewire_points $net_name [inst_point [find_inst $inst_name]]
    }
  }
  set base_anchors [dict create]
  dict for {cell entry} $cells {
    foreach {pin net_name} [dict get $entry pins] {
      if {[string match eco_* $net_name] || [dict exists $base_anchors $net_name]} {
        continue
      }
      set net [find_net $net_name]
      set points {}
      foreach copy [net_copies $net] {
        lappend points {*}[net_points $copy]
      }
      set weight 1
      set driver [net_driver $net]
      if {$driver ne "" && [regexp {_1$} [[[$driver getInst] getMaster] getName]]
          && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set weight 4
      }
      dict set base_anchors $net_name [expr {[llength $points] ? [list $weight $points] : {}}]
    }
  }
  set moves 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach cell [dict keys $mapped] {
      set inst [dict get $mapped $cell]
      set kind [dict get $cells $cell kind]
      set name [$inst getName]
      set here [dict get $spares $name point]
      set anchors [cell_anchors $cell $cells $mapped $rewire_points $base_anchors]
      set current [anchor_cost $anchors $here]
      set best ""
      set best_gain 1.0
      dict for {other spare} $spares {
        if {[dict get $spare kind] ne $kind || $other eq $name} {
          continue
        }
        set there [dict get $spare point]
        set gain [expr {$current - [anchor_cost $anchors $there]}]
        if {![dict get $spare free]} {
          set owner ""
          dict for {other_cell other_inst} $mapped {
            if {[$other_inst getName] eq $other} {
              set owner $other_cell
            }
          }
          if {$owner eq ""} {
            continue
          }
          set owner_anchors [cell_anchors $owner $cells $mapped $rewire_points $base_anchors]
          set gain [expr {$gain + [anchor_cost $owner_anchors $there] - [anchor_cost $owner_anchors $here]}]
        }
        if {$gain > $best_gain} {
          set best $other
          set best_gain $gain
          set best_owner [expr {[dict get $spare free] ? "" : $owner}]
        }
      }
      if {$best eq ""} {
        continue
      }
      set target [dict get $spares $best inst]
      if {$best_owner eq ""} {
        dict set spares $name free 1
        dict set spares $best free 0
      } else {
        dict set mapped $best_owner $inst
      }
      dict set mapped $cell $target
      incr moved
    }
    incr moves $moved
    if {!$moved} {
      break
    }
  }
  puts "mapping improved by $moves moves"
  return $mapped
}

# CONNECTIONS
set original_nets [dict create]

# A base net reaches a spare input through the copy of it nearest the pin: the net itself or one that
# buffers of the base repeat it on.
proc net_copies {net} {
  set copies [list $net]
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] && [llength $copies] < 200} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
          || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]] || [$output getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$output getName] 1
      lappend queue $output
      lappend copies $output
    }
  }
  return $copies
}

proc nearest_copy {net point} {
  set best $net
  set best_distance Inf
  foreach copy [net_copies $net] {
    set length [nearest_distance $point [net_points $copy]]
    if {$length < $best_distance} {
      set best $copy
      set best_distance $length
    }
  }
  return $best
}

proc patch_net {name} {
  global net_alias
  if {[dict exists $net_alias $name]} {
    return [dict get $net_alias $name]
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "ECO: the patch names net $name, which the base does not have"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Spare gates, diodes and tie nets are dont_touch, which odb enforces on every connection (ODB-0370). The
# flag is lifted for the change alone.
proc set_pin_net {iterm net} {
  set inst [$iterm getInst]
  set locked {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend locked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "" && $net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $locked {
    $object setDoNotTouch 1
  }
}

proc move_pin {iterm net} {
  global touched added_pins original_nets
  set old [$iterm getNet]
  if {![dict exists $original_nets [$iterm getName]]} {
    dict set original_nets [$iterm getName] [expr {$old eq "NULL" ? "" : [$old getName]}]
  }
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    dict set touched [$old getName] 1
  }
  set_pin_net $iterm $net
  dict set touched [$net getName] 1
  dict set added_pins [$iterm getName] 1
}

# A spare flop's output stays on its scan net, so that the chain is kept: the patch's net for Q becomes
# that net.
proc connect_patch {cells rewires mapped} {
  global net_alias touched
  dict for {cell inst} $mapped {
    if {[dict get $cells $cell kind] ne "flop"} {
      continue
    }
    foreach {pin net_name} [dict get $cells $cell pins] {
      if {$pin ne "Q"} {
        continue
      }
      if {![string match eco_* $net_name] || [find_net $net_name] ne "NULL"} {
        error "ECO: flop $cell drives $net_name, which is not a new net"
      }
      set q [[$inst findITerm Q] getNet]
      if {$q eq "NULL"} {
        set q [odb::dbNet_create [ord::get_db_block] $net_name]
        set_pin_net [$inst findITerm Q] $q
      }
      dict set net_alias $net_name $q
    }
  }
  dict for {cell inst} $mapped {
    set kind [dict get $cells $cell kind]
    foreach {pin net_name} [dict get $cells $cell pins] {
      if {$kind eq "flop" && $pin eq "Q"} {
        dict set touched [[dict get $net_alias $net_name] getName] 1
        continue
      }
      set iterm [$inst findITerm $pin]
      set net [patch_net $net_name]
      if {[$iterm isInputSignal] && ![string match eco_* $net_name]} {
        set net [nearest_copy $net [iterm_point $iterm]]
      }
      move_pin $iterm $net
    }
    dict set ::spare_roles [$inst getName] [list cell $cell]
    puts "patch cell $cell ($kind) on [$inst getName]"
  }
  foreach rewire $rewires {
    lassign $rewire inst_name pin net_name
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO: rewire names instance $inst_name, which the base does not have"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "ECO: rewire names $inst_name/$pin, which is no input pin"
    }
    set net [patch_net $net_name]
    if {![string match eco_* $net_name]} {
      set net [nearest_copy $net [iterm_point $iterm]]
    }
    move_pin $iterm $net
  }
}

# REPEATERS
# New wiring is judged by its own reach: a new net by its half-perimeter, and a base net by the distance
# from each added load to the nearest pin that the net had. The loads beyond half the limit go behind the
# free buf_4 that lies best between them and the net. A base net with an x1 driver keeps its delay only
# if the ECO adds little wire to it (a nor4_1 slowed by 1 ns in a trial), so its farther added loads go
# behind a buf_4 beside its pins, where a free one lies within half that branch length.
proc insert_repeaters {} {
  global touched added_pins repeater_length weak_branch_length spares
  set repeaters {}
  set index 0
  set queue [dict keys $touched]
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [find_net $name]
    set driver [net_driver $net]
    if {$driver eq "" || [is_tie_net $net]} {
      continue
    }
    set loads [net_loads $net]
    set base_points {}
    foreach iterm [$net getITerms] {
      if {![dict exists $added_pins [$iterm getName]] && [$iterm getSigType] ni {POWER GROUND}} {
        lappend base_points [iterm_point $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend base_points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set new_net [expr {[llength $base_points] == 0 || [string match spare_* [[$driver getInst] getName]]}]
    if {$new_net} {
      set base_points [list [iterm_point $driver]]
    }
    set weak [expr {!$new_net && [regexp {_1$} [[[$driver getInst] getMaster] getName]]}]
    set limit [expr {$weak ? $weak_branch_length : $repeater_length}]
    set far {}
    set reach 0.0
    foreach load $loads {
      if {![dict exists $added_pins [$load getName]]} {
        continue
      }
      set length [nearest_distance [iterm_point $load] $base_points]
      set reach [expr {max($reach, $length)}]
      if {$length > ($weak ? $limit : $limit / 2)} {
        lappend far $load
      }
    }
    if {$new_net} {
      set reach [net_hpwl $net]
    }
    if {$reach <= $limit || ![llength $far]} {
      continue
    }

    # the buffer between the net and its far loads, or beside the net's pins where its driver is weak
    set far_points [lmap load $far {iterm_point $load}]
    if {$weak} {
      set anchors [list $base_points]
      set measure sum
    } else {
      set anchors [list $base_points [list [lindex $far_points 0]]]
      foreach point [lrange $far_points 1 end] {
        lappend anchors [list $point]
      }
      set measure max
    }
    if {[catch {take_spare buf $anchors $measure} inst]} {
      puts "no free spare buffer for $name ([format %.0f $reach] um)"
      lappend ::long_nets $name
      continue
    }
    set point [inst_point $inst]
    if {$weak ? [nearest_distance $point $base_points] > $limit / 2
        : max([nearest_distance $point $base_points], [nearest_distance $point $far_points]) >= $reach} {
      dict set spares [$inst getName] free 1
      if {!$weak} {
        puts "no spare buffer shortens $name ([format %.0f $reach] um)"
        lappend ::long_nets $name
      }
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set repeated [odb::dbNet_create [ord::get_db_block] eco_repeater_$index]
    incr index
    foreach load $far {
      move_pin $load $repeated
    }
    move_pin $input $net
    move_pin $output $repeated
    lappend repeaters [list [$inst getName] $name]
    dict set ::spare_roles [$inst getName] [list repeater $name]
    puts "repeater [$inst getName] on $name, [format %.0f $reach] um, for [llength $far] loads"
    lappend queue $name [$repeated getName]
  }
  return $repeaters
}

proc check_drivers {names} {
  foreach name $names {
    set net [find_net $name]
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {$drivers > 1} {
      error "ECO: net $name has $drivers drivers after the patch"
    }
    if {$drivers == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
      error "ECO: net $name has loads and no driver after the patch"
    }
  }
}

# A net over the fanout limit hands its added loads, and then its loads nearest the buffer, to a free
# buf_4 beside the added loads.
proc split_fanout {names} {
  global max_fanout added_pins spares
  set buffers {}
  set index 0
  foreach name $names {
    set net [find_net $name]
    if {[is_tie_net $net] || [net_driver $net] eq ""} {
      continue
    }
    set loads [net_loads $net]
    set extra [expr {[llength $loads] - $max_fanout}]
    if {$extra <= 0} {
      continue
    }
    set added [lmap load $loads {expr {[dict exists $added_pins [$load getName]] ? $load : [continue]}}]
    if {![llength $added]} {
      continue
    }
    if {[catch {take_spare buf [list [lmap load $added {iterm_point $load}]]} inst]} {
      puts "no free spare buffer for $name over the fanout limit"
      continue
    }
    set point [inst_point $inst]
    set moved $added
    set others [lsort -real -index 0 [lmap load $loads {
      expr {$load in $added ? [continue] : [list [distance $point [iterm_point $load]] $load]}}]]
    foreach pair $others {
      if {[llength $loads] - [llength $moved] + 1 <= $max_fanout} {
        break
      }
      lappend moved [lindex $pair 1]
    }
    if {[llength $moved] > $max_fanout} {
      dict set spares [$inst getName] free 1
      puts "no single buffer brings $name under the fanout limit"
      continue
    }
    set split [odb::dbNet_create [ord::get_db_block] eco_fanout_$index]
    incr index
    foreach load $moved {
      move_pin $load $split
    }
    move_pin [$inst findITerm A] $net
    move_pin [$inst findITerm X] $split
    dict set ::spare_roles [$inst getName] [list fanout $name]
    lappend buffers [list [$inst getName] $name]
    puts "fanout buffer [$inst getName] on $name for [llength $moved] loads"
  }
  return $buffers
}

proc fanout_misses {names} {
  global max_fanout
  set misses {}
  foreach name $names {
    set net [find_net $name]
    set fanout [expr {[llength [net_loads $net]] + [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]}]
    if {$fanout > $max_fanout && ![is_tie_net $net]} {
      lappend misses "$name $fanout"
    }
  }
  return $misses
}

# HELD WIRES IN GLOBAL ROUTING
# The incremental global route and the antenna jumpers reroute nets of their own choosing and destroy
# their wires. The wires of every net outside the ECO are detached meanwhile, and go back afterwards.
proc detach_held {names} {
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set detached {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    $wire detach
    lappend detached $net $wire
  }
  return $detached
}

proc attach_held {detached} {
  foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
      error "ECO: held net [$net getName] was given a wire"
    }
    $wire attach $net
  }
}

# HELD ROUTING
# The detailed router rips up neighbours and clock trunks in its repair passes, whatever their wire type
# or dont_touch. Every net outside the route is therefore special while it runs, with a copy of its wiring
# as special wires, which the router keeps as fixed shapes. The net's own wire is detached meanwhile,
# because the router's write-back destroys every wire that is not FIXED, and its guides go too, because
# the router stops on the guides of a special net (DRT-0218).
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $swire
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set outline [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] \
          [expr {[$shape yMin] - [$outline yMin]}] STRIPE
      } else {
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
        odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE $direction
      }
    }
  }
  return $swire
}

proc route_held {names drc_report} {
  global reports_dir
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set held {}
  set start [clock milliseconds]
  # The router's patches (metal added beside a via stack for the minimum area) are not wire paths, and
  # Tcl reaches them only through a DEF: each held patch stands as an obstruction while the router runs.
  # The first attempt left them out, and the router drew two changed nets through them (Metal3 shorts).
  set patch_def $reports_dir/eco_held.def
  write_def $patch_def
  exec python3 $::env(FLOW_DIR)/scripts/def_patches.py $patch_def $reports_dir/eco_held_patches.txt
  file delete $patch_def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set patch_blocks {}
  set handle [open $reports_dir/eco_held_patches.txt]
  while {[gets $handle line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "ECO: held patch on unknown layer $layer_name"
    }
    lappend patch_blocks [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  close $handle
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set swire [hold_net $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
    }
    lappend held $net $swire $guides $wire
    $net setSpecial
  }
  # Read from a database next to special nets, the stored access points make the router's write-back stop
  # (DRT-0300) or crash. They all go, and pin access runs afresh as it would from a DEF.
  set block [ord::get_db_block]
  set indices [dict create]
  foreach inst [$block getInsts] {
    dict set indices [$inst getMaster] [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master used} $indices {
    foreach index [dict keys $used] {
      $master clearPinAccess $index
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] {
        odb::dbAccessPoint_destroy $point
      }
    }
  }
  puts "held nets: [expr {[llength $held] / 4}] with [llength $patch_blocks] patches, copied in [expr {([clock milliseconds] - $start) / 1000.0}] s"
  set start [clock seconds]
  file delete $reports_dir/$drc_report
  # The router settles within ten passes here; the rest of its 64 only repeat what a held wire blocks.
  detailed_route -output_drc $reports_dir/$drc_report -droute_end_iter 16 -verbose 1
  set seconds [expr {[clock seconds] - $start}]
  foreach obstruction $patch_blocks {
    odb::dbObstruction_destroy $obstruction
  }
  foreach {net swire guides wire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
  return $seconds
}

# ANTENNAS
proc antenna_nets {names} {
  set violating {}
  foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend violating $net
    }
  }
  return $violating
}

proc jumper_repair {names} {
  repair_antennas -jumper_only -ratio_margin 20
  set jumped {}
  set others {}
  foreach net [[ord::get_db_block] getNets] {
    set jumpers 0
    foreach guide [$net getGuides] {
      if {[$guide isJumper]} {
        incr jumpers
      }
    }
    if {!$jumpers} {
      continue
    }
    if {[lsearch -exact $names [$net getName]] >= 0} {
      lappend jumped [$net getName]
    } else {
      lappend others [$net getName]
    }
  }
  puts "antenna jumpers in the guides of [llength $jumped] changed nets and [llength $others] held nets"
  return $jumped
}

# The free diode nearest the net's added loads, which are the spare inputs that break the ratio.
proc connect_diode {net} {
  global added_pins spares touched
  set points {}
  foreach load [net_loads $net] {
    if {[dict exists $added_pins [$load getName]]} {
      lappend points [iterm_point $load]
    }
  }
  if {![llength $points]} {
    set points [lmap load [net_loads $net] {iterm_point $load}]
  }
  if {[catch {take_spare diode [list $points]} inst]} {
    puts "no free diode for [$net getName]"
    return ""
  }
  move_pin [$inst findITerm A] $net
  dict set ::spare_roles [$inst getName] [list diode [$net getName]]
  return [list [$inst getName] [$net getName]]
}

# ROUTER VIOLATIONS
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^violation type:} [exec cat $report]]
}

# Spares of the patch beside a violation that involves a held net or a pin of another cell.
proc spares_beside_violations {report} {
  global touched spare_roles spares
  if {![file exists $report]} {
    return {}
  }
  set blocked {}
  set sources {}
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set held 0
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name] || ![dict exists $touched $name]} {
        set held 1
      }
    }
    if {!$held} {
      continue
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    dict for {name role} $spare_roles {
      set box [[dict get $spares $name inst] getBBox]
      if {$x >= [ord::dbu_to_microns [$box xMin]] - 1 && $x <= [ord::dbu_to_microns [$box xMax]] + 1
          && $y >= [ord::dbu_to_microns [$box yMin]] - 1 && $y <= [ord::dbu_to_microns [$box yMax]] + 1
          && [dict get $spares $name kind] ne "flop" && $name ni $blocked} {
        lappend blocked $name
      }
    }
  }
  return $blocked
}

# The blocked spare's pins go back to the nets that the base gave them, and the free spare of the same
# master nearest the other pins of its nets takes them.
proc swap_spare {name} {
  global spares spare_roles original_nets added_pins touched
  set old [dict get $spares $name inst]
  set master [$old getMaster]
  set point [dict get $spares $name point]
  set anchors {}
  foreach iterm [$old getITerms] {
    if {![dict exists $original_nets [$iterm getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set points {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $old} {
        lappend points [iterm_point $other]
      }
    }
    if {[llength $points]} {
      lappend anchors $points
    }
  }
  if {![llength $anchors]} {
    set anchors [list [list $point]]
  }
  set best ""
  set best_cost Inf
  dict for {other spare} $spares {
    if {![dict get $spare free] || [[dict get $spare inst] getMaster] ne $master
        || $other in $::blocked_spares} {
      continue
    }
    set cost 0.0
    foreach points $anchors {
      set cost [expr {$cost + [nearest_distance [dict get $spare point] $points]}]
    }
    if {$cost < $best_cost} {
      set best $other
      set best_cost $cost
    }
  }
  set best_distance [expr {$best eq "" ? 0.0 : [distance $point [dict get $spares $best point]]}]
  lappend ::blocked_spares $name
  if {$best eq ""} {
    puts "no free [$master getName] to take the place of $name"
    return ""
  }
  set new [dict get $spares $best inst]
  dict set spares $best free 0
  foreach iterm [$old getITerms] {
    set pin [$iterm getName]
    if {![dict exists $original_nets $pin]} {
      continue
    }
    set net [$iterm getNet]
    set original [dict get $original_nets $pin]
    dict set touched [$net getName] 1
    set_pin_net $iterm [expr {$original eq "" ? "" : [find_net $original]}]
    if {$original ne ""} {
      dict set touched $original 1
    }
    dict unset added_pins $pin
    dict unset original_nets $pin
    move_pin [$new findITerm [[$iterm getMTerm] getName]] $net
  }
  dict set spare_roles $best [dict get $spare_roles $name]
  dict unset spare_roles $name
  puts "spare $name swapped for $best, [format %.1f $best_distance] um away"
  return [list $name $best]
}

# STATE BETWEEN SESSIONS
set eco_state_names {
  patch_file patch_cells patch_rewires start_placement start_wires start_lengths touched added_pins original_nets net_alias
  spare_roles blocked_spares repeaters long_nets fanout_misses jumper_nets round route_seconds swaps
  diodes_used done
}

proc save_eco_state {path} {
  global eco_state_names
  set channel [open $path w]
  foreach name $eco_state_names {
    puts $channel [list set $name [set ::$name]]
  }
  close $channel
}
