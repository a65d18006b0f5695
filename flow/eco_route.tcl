# Routing for an ECO on a routed database. Only the nets whose pins changed
# lose their wires. Every other wire is handed to the detailed router as a
# FIXED copy without guides, so the router neither rips it up nor routes its
# net again, and all of its rip-up passes run incrementally. The original
# wires are put back afterwards and compared with the snapshot.

set eco_decoder [odb::dbWireDecoder]
set eco_encoder [odb::dbWireEncoder]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc wire_signature {wire} {
  set text {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    append text [$wire getOpcode $index] / [$wire getData $index] " "
  }
  return [zlib crc32 $text]
}

# Copies the geometry of a wire into a new unattached wire of FIXED paths.
# Point properties and mask colours are left out, since the copy only lives
# for the detailed route. Rects are read from the raw wire, because the
# decoder's getRect takes output arguments that Tcl cannot pass.
proc fixed_copy {wire} {
  global eco_decoder eco_encoder
  $eco_decoder begin $wire
  set items {}
  set op [$eco_decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 { set item [list path [$eco_decoder getLayer]] }
      1 { set item [list junction [$eco_decoder getJunctionValue]] }
      2 { set item [list short [$eco_decoder getJunctionValue] [$eco_decoder getLayer]] }
      3 { set item [list vwire [$eco_decoder getJunctionValue] [$eco_decoder getLayer]] }
      4 { set item [list point [$eco_decoder getJunctionId] {*}[$eco_decoder getPoint]] }
      5 { set item [list point [$eco_decoder getJunctionId] {*}[$eco_decoder getPoint_ext]] }
      6 { set item [list via [$eco_decoder getJunctionId] [$eco_decoder getVia]] }
      7 { set item [list techvia [$eco_decoder getJunctionId] [$eco_decoder getTechVia]] }
      8 {
        set index [$eco_decoder getJunctionId]
        set item [list rect]
        for {set offset 0} {$offset < 4} {incr offset} {
          lappend item [$wire getData [expr {$index + $offset}]]
        }
      }
      9 { set item [list iterm [$eco_decoder getITerm]] }
      10 { set item [list bterm [$eco_decoder getBTerm]] }
      11 {
        # a rule belongs to the path opened just before it
        lset items end 2 [$eco_decoder getRule]
        set op [$eco_decoder next]
        continue
      }
      default { error "eco: wire opcode $op on [[$wire getNet] getName] is not handled" }
    }
    if {$op <= 3} {
      set item [list [lindex $item 0] [lrange $item 1 end] {}]
    }
    lappend items $item
    set op [$eco_decoder next]
  }

  set copy [odb::dbWire_create [$wire getBlock]]
  $eco_encoder begin $copy
  set junctions {}
  foreach item $items {
    lassign $item kind first second
    switch $kind {
      path { $eco_encoder newPath {*}$first FIXED {*}$second }
      junction { $eco_encoder newPath [dict get $junctions $first] FIXED {*}$second }
      short {
        lassign $first junction layer
        $eco_encoder newPathShort [dict get $junctions $junction] $layer FIXED {*}$second
      }
      vwire {
        lassign $first junction layer
        $eco_encoder newPathVirtualWire [dict get $junctions $junction] $layer FIXED {*}$second
      }
      point { dict set junctions $first [$eco_encoder addPoint {*}[lrange $item 2 end]] }
      via { dict set junctions $first [$eco_encoder addVia $second] }
      techvia { dict set junctions $first [$eco_encoder addTechVia $second] }
      rect { $eco_encoder addRect {*}[lrange $item 1 4] }
      iterm { $eco_encoder addITerm $first }
      bterm { $eco_encoder addBTerm $first }
    }
  }
  $eco_encoder end
  return $copy
}

# pins and wires before the edits
proc eco_snapshot {} {
  global eco_pins eco_wires
  set eco_pins {}
  set eco_wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set eco_pins [$net getName] [net_pins $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set eco_wires [$net getName] [wire_signature $wire]
    }
  }
}

# Routes the nets that the edits changed and keeps every other wire. Call it
# after the edits, with global routing still in its incremental mode.
proc eco_route {drc_report args} {
  global eco_pins eco_wires
  set block [ord::get_db_block]

  # changed nets lose their wires
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $eco_pins $name] && [dict get $eco_pins $name] eq [net_pins $net]} continue
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # every other wire held
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set copy [fixed_copy $wire]
    $wire detach
    $copy attach $net
    $net clearGuides
    dict set held $net $wire
  }
  set guided 0
  set guides 0
  foreach net [$block getNets] {
    set count [llength [$net getGuides]]
    if {$count > 0} {
      incr guided
      incr guides $count
    }
  }
  puts "eco: $changed nets changed, [dict size $held] wires held, $guided nets with $guides guides to route"

  detailed_route -output_drc $drc_report -verbose 1 {*}$args
  set violations [drt::detailed_route_num_drvs]

  # original wires back
  set moved 0
  dict for {net wire} $held {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
    set name [$net getName]
    if {![dict exists $eco_wires $name] || [wire_signature $wire] ne [dict get $eco_wires $name]} {
      incr moved
      puts "eco: held wire of $name differs from the routed database"
    }
  }
  if {$moved > 0} {
    error "eco: $moved held wires differ from the routed database"
  }
  puts "eco: [dict size $held] held wires equal the routed database"
  if {$violations > 0} {
    error "eco: detailed routing left $violations violations ($drc_report)"
  }
}
