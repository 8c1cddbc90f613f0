# ============================================================================
# spare_cells.tcl : spare cell cluster for later fixes
# ============================================================================
# The cluster goes beside the anchor register, each cell with a tie cell of
# its own on every input.
# The gates are dont_touch so that repairs leave them. The flops stay free,
# since the clock tree builder must be able to wire their clock pins.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set anchor ""
foreach inst [$block getInsts] {
  if {[string match $spare_anchor [$inst getName]]} {
    set anchor $inst
    break
  }
}
if {$anchor eq ""} {
  error "spares: no instance matches $spare_anchor"
}
lassign [$anchor getLocation] anchor_x anchor_y

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

set clock_net [[$block findBTerm $spare_clock_port] getNet]
set row_height [expr {round(0.270 * $dbu)}]
set spares {}
foreach {kind count} [concat $spare_gates $spare_flops] {
  for {set k 0} {$k < $count} {incr k} {
    set name spare_${kind}_$k
    set inst [odb::dbInst_create $block [spare_master $kind] $name]
    set tie  [odb::dbInst_create $block [spare_master TIELOx1] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend spares $inst $tie
  }
}

# Seed locations in a small block of rows above the anchor; the legalizer
# spreads them into free sites.
set column 0
set row 1
foreach inst $spares {
  $inst setLocation [expr {$anchor_x + $column * round(1.0 * $dbu)}] [expr {$anchor_y + $row * $row_height}]
  $inst setPlacementStatus PLACED
  if {[incr column] == 6} {
    set column 0
    incr row
  }
}
global_connect

foreach inst $spares {
  if {![string match DFF* [[$inst getMaster] getName]] || [string match *_tie [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spares: [llength $spares] cells beside [$anchor getName]"
