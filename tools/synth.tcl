# ============================================================================
# synth.tcl : synthesis of one level, registers kept
# ============================================================================
# Run from the project's root as: gatesyn tools/synth.tcl LEVEL OUTDIR
# The environment gives RTL_FILES (in package order), SYNTH_MACROS (the
# macros' Liberty names), SYNTH_BLACKBOXES and SYNTH_THREADS.

lassign $argv level outdir
if {$level eq "" || $outdir eq ""} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUTDIR"
}
set platform $env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------
# Slow corner, all three thresholds. The cells' files come first, because
# the first file sets the units (ps, fF), and the macros' last.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro $env(SYNTH_MACROS) {
  lappend macro_libs $libdir/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

# The equivalence check reads the same files.
set listing [open $outdir/$level.libs w]
puts $listing [join [concat $cell_libs $macro_libs] \n]
close $listing

# Fractional sizes as the platform bars them, flops without a scan twin
# (DFFHQx4, DFFLQx4, the set and reset flop), and the scan flops, which the
# layout swaps in itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------
set_thread_count $env(SYNTH_THREADS)

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off check of the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $level -ignore_assertions]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(RTL_FILES)

read_sdc -read_dir /opt/signoff $outdir/$level.sdc

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------
file mkdir $outdir/stages
synthesize -stages $outdir/stages

# ------------------------------------------------------------------------
# Netlist and reports
# ------------------------------------------------------------------------
write_netlist $outdir/$level.v
write_register_record $outdir/$level.registers.tsv
report_results        > $outdir/$level.results.txt
report_cell_usage     > $outdir/$level.cells.txt
report_estimate       > $outdir/$level.estimate.txt
report_checks -path_count 4 > $outdir/$level.paths.txt

# threshold mix
set count(all)   0
set count(SLVT)  0
set count(LVT)   0
set count(RVT)   0
set count(flops) 0
set count(macro) 0
set area(cells) 0.0
set area(macro) 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(all)
  set kind cells
  switch -glob -- $master {
    *_ASAP7_75t_SL { incr count(SLVT) }
    *_ASAP7_75t_L  { incr count(LVT) }
    *_ASAP7_75t_R  { incr count(RVT) }
    default        { incr count(macro); set kind macro }
  }
  # A black box has no area yet.
  if {[catch {get_property $cell area} cell_area] || $cell_area eq ""} {
    set cell_area 0.0
  }
  set area($kind) [expr {$area($kind) + $cell_area}]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr count(flops)
  }
}
set cells [expr {$count(all) - $count(macro)}]
set share [expr {$cells ? 100.0 * $count(SLVT) / $cells : 0.0}]

set summary [open $outdir/$level.summary w]
puts $summary [format "%-12s %s"    level      $level]
puts $summary [format "%-12s %d"    cells      $cells]
puts $summary [format "%-12s %d"    macros     $count(macro)]
puts $summary [format "%-12s %d"    flops      $count(flops)]
puts $summary [format "%-12s %.2f"  cell_um2   $area(cells)]
puts $summary [format "%-12s %.2f"  macro_um2  $area(macro)]
puts $summary [format "%-12s %d"    lvt        $count(LVT)]
puts $summary [format "%-12s %d"    rvt        $count(RVT)]
puts $summary [format "%-12s %d"    slvt       $count(SLVT)]
puts $summary [format "%-12s %.1f"  slvt_pct   $share]
close $summary
