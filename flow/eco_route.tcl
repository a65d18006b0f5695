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
# Where one of the router's tiles ended, it can leave a wire cut square
# (extension 0) on a gcell line, with the next piece starting at the same
# point. Read back, that cut counts as a pin connection, and an ECO tile
# that ends on the same line takes the pin into its net without an access
# point inside the tile, which stops the route with DRT-1231 (run record
# "Held pin without access point in the routed ECO"). The copy gives such a
# cut the default extension, which lies within the next piece, so the shape
# stays as it was. ECO_KEEP_CUTS=1 keeps the cuts, as the ECO of release 1.0
# did.
proc fixed_copy {wire} {
  global eco_decoder eco_encoder eco_gcell_lines
  if {![info exists eco_gcell_lines]} {
    set grid [[$wire getBlock] getGCellGrid]
    set eco_gcell_lines {}
    foreach x [$grid getGridX] { dict set eco_gcell_lines "x $x" 1 }
    foreach y [$grid getGridY] { dict set eco_gcell_lines "y $y" 1 }
  }
  set keep_cuts [expr {[info exists ::env(ECO_KEEP_CUTS)] && $::env(ECO_KEEP_CUTS) == 1}]
  $eco_decoder begin $wire
  set items {}
  set layer ""
  set places {}
  set last {}
  set seen {}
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
    # points counted by layer
    if {$op <= 3} {
      set layer [[$eco_decoder getLayer] getName]
      if {$op > 0 && [dict exists $places [lindex $item 1]]} {
        dict incr seen "$layer [dict get $places [lindex $item 1]]"
      }
      set item [list [lindex $item 0] [lrange $item 1 end] {}]
    } elseif {$op <= 5} {
      set last [lrange $item 2 3]
      dict set places [lindex $item 1] $last
      dict incr seen "$layer $last"
      set item [list point [lindex $item 1] [lrange $item 2 end] "$layer $last"]
    } elseif {$op <= 7} {
      dict set places [lindex $item 1] $last
      set bottom [[[lindex $item 2] getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[[lindex $item 2] getTopLayer] getName] : $bottom}]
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
      point {
        lassign $item kind first coordinates place
        lassign $coordinates x y extension
        if {$extension eq "0" && [dict get $seen $place] > 1 && !$keep_cuts
            && ([dict exists $eco_gcell_lines "x $x"] || [dict exists $eco_gcell_lines "y $y"])} {
          set coordinates [lrange $coordinates 0 1]
        }
        dict set junctions $first [$eco_encoder addPoint {*}$coordinates]
      }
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

# keys of the squares of the given size that a box touches
proc squares {x0 y0 x1 y1 size} {
  set keys {}
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      lappend keys "$i $j"
    }
  }
  return $keys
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
# after the edits, with global routing still in its incremental mode. The
# first two passes use tiles of the given size in gcells. The pins in
# eco_port_pins, where set, are pins of new buffers placed under routed
# wires: the port buffers' outputs and the split clock leaves' buffers.
proc eco_route {drc_report {tile 21} args} {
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
  # nets on the pins of ECO_RELEASE, where an earlier try stopped without
  # access point (flow/eco_tries.sh), lose their wires and keep their guides
  set released_nets 0
  if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
    set file [open $::env(ECO_RELEASE)]
    foreach pin [split [string trim [read $file]] "\n"] {
      if {$pin eq ""} continue
      # a net named in an earlier try's violation report (flow/eco_tries.sh)
      if {[regexp {^net (.+)$} $pin -> net_name]} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          puts "eco: released net $net_name: no such net, left out"
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr released_nets
        puts "eco: $net_name released, routed again along its [llength [$net getGuides]] guides"
        continue
      }
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        puts "eco: released pin $pin: no such instance, left out"
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: released pin $pin: no net" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr released_nets
      puts "eco: [$net getName] on $pin released, routed again along its [llength [$net getGuides]] guides"
    }
    close $file
  }

  # held wires at the new buffers' pins
  # A new buffer takes a filler's place under the routed wires, and its net's
  # via on M2 over the pin can short a held wire there. A net with M2 within
  # one M2 track (36 nm) of such a pin loses its wire and keeps its guides;
  # the margin takes in a via landing on the pin's edge.
  global eco_port_pins
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.036 * $dbu)}]
  set windows {}
  if {[info exists eco_port_pins]} {
    foreach iterm $eco_port_pins {
      set box [$iterm getBBox]
      set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [[$iterm getNet] getName]]
      foreach square [squares {*}[lrange $window 0 3] $dbu] {
        dict lappend windows $square $window
      }
    }
  }
  set near {}
  set m2 [[[$block getDataBase] getTech] findLayer M2]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict size $windows] == 0} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[$via getBottomLayer] ne $m2 && [$via getTopLayer] ne $m2} continue
        } elseif {[$shape getTechLayer] ne $m2} {
          continue
        }
        set box [$shape getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach square [squares $x0 $y0 $x1 $y1 $dbu] {
          if {![dict exists $windows $square]} continue
          foreach window [dict get $windows $square] {
            lassign $window wx0 wy0 wx1 wy1 port
            if {$x0 <= $wx1 && $wx0 <= $x1 && $y0 <= $wy1 && $wy0 <= $y1} {
              dict set near [$net getName] net $net
              dict set near [$net getName] ports $port 1
            }
          }
        }
      }
    }
  }
  set ports {}
  dict for {name entry} $near {
    odb::dbWire_destroy [[dict get $entry net] getWire]
    foreach port [dict keys [dict get $entry ports]] { dict set ports $port 1 }
  }
  puts "eco: [dict size $near] held nets near [dict size $ports] new buffer nets released"
  foreach name [lsort [dict keys $near]] {
    puts "eco: $name released near [lsort [dict keys [dict get $near $name ports]]]"
  }
  # dry run
  # ECO_STOP_BEFORE_ROUTE=1 ends the run here with status 1, so that a stage
  # run with it is never taken for a finished ECO.
  if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) == 1} {
    puts "eco: stopped before routing; $changed nets changed, $released_nets released from ECO_RELEASE, [dict size $near] near port nets"
    exit 1
  }
  global_route -end_incremental

  # every other wire held, its guides kept aside
  set held {}
  set kept_guides {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set copy [fixed_copy $wire]
    $wire detach
    $copy attach $net
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set kept_guides $net $guides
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

  # The two incremental passes set up every tile of the block, and each
  # finished worker keeps its grid until its batch ends. With the router's
  # 7-gcell tiles and the held wires in every tile, the first pass on the
  # full block passed 37 GB at a fifth of the tiles. With 21-gcell tiles it
  # stayed under 20 GB, since a batch then holds fewer workers and less halo.
  # A single incremental pass left violations that only check_drc found.
  # step_dr takes the tile size, offset, maze passes, costs of violations,
  # markers and fixed shapes, decay, rip-up mode (3 incremental, 0 only near
  # violations) and whether guides are followed.
  # Should pin access stop on a pin of an untouched net (DRT-1231), that net
  # loses its wire too, gets its guides back and is routed again, and the
  # router starts over, at most four times. A stop inside a pass is not
  # caught here but by flow/eco_tries.sh. The stop at the SE pin of
  # u_regs/pass_start1[8] came from a cut in its held wire (fixed_copy).
  set released 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -single_step_dr {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error "eco: detailed routing stopped: $message"
    }
    incr released
    if {$released > 4} {
      error "eco: detailed routing stopped on a fifth pin without access point ($pin)"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: $pin has no access point and its instance is not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || ![dict exists $held $net]} {
      error "eco: $pin has no access point and its net is not a held one"
    }
    odb::dbWire_destroy [$net getWire]
    odb::dbWire_destroy [dict get $held $net]
    dict unset held $net
    foreach guide [dict get $kept_guides $net] {
      lassign $guide layer via box congested to_term jumper
      set copy [odb::dbGuide_create $net $layer $via $box $congested]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
    puts "eco: $pin has no access point with its net held; [$net getName] is routed again with [llength [dict get $kept_guides $net]] guides"
  }
  drt::step_dr $tile 0 3 8 0 8 0.95 3 1
  drt::step_dr $tile [expr {-$tile / 2}] 3 8 8 8 0.95 3 1

  # then the router's own repair passes, which visit only tiles with violations
  foreach {offset drc fixed} {
    0 8 16  -1 8 16  -2 8 16  -3 8 16  -4 8 16  -5 8 16  -6 8 16
    0 16 24  -1 16 24  -2 16 24  -3 16 24  -4 16 24  -5 16 32  -6 16 32
    0 32 32  -1 32 32  -2 32 80  -3 32 80  -4 32 80  -6 32 80
  } {
    drt::step_dr 7 $offset 8 $drc 32 $fixed 0.95 0 0
  }
  drt::step_end
  set violations [drt::detailed_route_num_drvs]
  puts "eco: detailed routing left $violations violations"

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
  if {$violations != 0} {
    error "eco: detailed routing left $violations violations ($drc_report)"
  }
}
