# ============================================================================
# 5_eco.tcl : hold repair on the routed, extracted database
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb
skip_port_path_hold
read_spef $build/5_route.spef
run_hook eco

set block [ord::get_db_block]
set hold_before  [worst_slack -min -corner fast]
set setup_before [worst_slack -max -corner slow]
puts [format "eco: routed hold %.1f ps, setup %.1f ps, %.1f ps of hold asked" \
  $hold_before $setup_before $eco_hold_margin]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Estimates at global route left some hold paths a few ps short once the
# wires were extracted. Only new cells move: the placed ones are locked for
# the legalizer, and only the nets whose pins changed are routed again.
set added 0
if {$hold_before < $eco_hold_margin} {
  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  repair_hold $eco_hold_margin
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {![dict exists $masters $name]} {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $added cells added, [dict size $touched] nets to route again"

  global_connect
  check_cell_placement
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_eco.drc.rpt -verbose 1
}

# The database is written before extraction, which drops the router's patches.
write_stage 5_eco

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef $build/5_eco.spef
source $flow_dir/sram_leads.tcl
report_sram_leads eco 1
report_stage 5_eco [dict create eco_cells $added]
