source [file join [file dirname [file normalize [info script]]] setup.tcl]

# A pass that skips the ECO stage names the routed database instead.
set source_stage 6_eco
if {[info exists ::env(FINAL_SOURCE)]} {
  set source_stage $::env(FINAL_SOURCE)
}
read_db [file join $build_dir $source_stage.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# FILLERS
# Each threshold flavour brings its own fill and decap cells, the placed cells'
# flavour first.
set vt_tags [dict create LVT L RVT R SLVT SL]
set fill_masters {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    set master [$db findMaster ${name}_ASAP7_75t_[dict get $vt_tags $vt]]
    if {$master ne "NULL"} {
      lappend fill_masters [$master getName]
    }
  }
}
filler_placement $fill_masters
check_placement -verbose

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# global_connect skips cells marked do-not-touch, such as the top's clock trunk buffers, whose
# 1,456 supply pins run P12 left unconnected here; the mark is lifted while the supplies are
# connected and set again after.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "final: [llength $held] do-not-touch cells connected to the supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "final: $unconnected supply pins are unconnected"
}

# DATABASE, DEF AND NETLIST
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters [file join $build_dir 6_final.v]

# GDS
# KLayout reads the LEFs through a run-time copy of the kit's technology file, whose
# paths count from the DEF's folder. With other paths the signal vias are lost with
# only a warning.
set lef_files [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
set gds_files {}
foreach vt $vt_list {
  set tag [dict get $vt_tags $vt]
  lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  lappend gds_files [file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds]
}
foreach lib [$db getLibs] {
  if {[string match fakeram* [$lib getName]]} {
    lappend lef_files [file join $platform_dir lef [$lib getName].lef]
  }
}
# The top merges the one bank GDS into all four instances.
if {[info exists bank_views]} {
  lappend lef_files [file join $bank_views tag_bank.lef]
  lappend gds_files $bank_gds
}
set tech_file [file join $build_dir klayout.lyt]
exec $::env(PYTHON_EXE) [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $platform_dir KLayout asap7.lyt] --output $tech_file \
  --lef-files {*}$lef_files --reference-dir $build_dir

# The SRAM views are abstracts with no layout of their own.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set gds_file [file join $build_dir 6_final.gds]
set log_file [file join $report_dir gds.log]
set failed [catch {exec klayout -zz -rd design_name=$level -rd in_def=[file join $build_dir 6_final.def] \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$gds_file \
  -rd tech_file=$tech_file -rd layer_map= \
  -r [file join $::env(FLOW_HOME) util def2stream.py] > $log_file 2>@1}]
set stream_log [read [open $log_file]]
set stream_errors [regexp -all -line {^\[ERROR\]} $stream_log]
puts "final: $stream_errors stream errors, [file size $gds_file] bytes in $gds_file"
if {$failed || $stream_errors} {
  error "final: the GDS stream failed, see $log_file"
}
