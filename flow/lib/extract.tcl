# Parasitics of a routed level as sign-off extracts them: OpenRCX on a DEF,
# with sign-off's rules, cut resistances and capacitance scale. They serve the
# timing views that ship and the flow's own readings after routing, because the
# router's extraction reads the top's ports up to 78 ps away from sign-off's
# timing at the slow corner. DEF and SPEF_NAME in the environment give another
# layout than final.def and another file name than openrcx.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)

set def $build_dir/final.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
set spef_name openrcx
if {[info exists ::env(SPEF_NAME)]} {
  set spef_name $::env(SPEF_NAME)
}

read_layouts
read_def $def

# cut resistances of the technology LEF, the contact included
dict for {layer ohms} [lef_cut_resistances] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $nominal_rules
file mkdir $build_dir/rc
write_spef $build_dir/rc/$spef_name.spef

# Sign-off scales the capacitance of the whole file for each corner, and so
# do these copies.
set handle [open $build_dir/rc/$spef_name.spef]
set text [read $handle]
close $handle
if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text -> unit name]} {
  error "no *C_UNIT line in $build_dir/rc/$spef_name.spef"
}
foreach corner {slow typ fast} {
  set scaled [format "*C_UNIT %.6g %s" [expr {$unit * $corner_capacitance($corner)}] $name]
  set handle [open $build_dir/rc/${spef_name}_$corner.spef w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT\s.*$} $text $scaled]
  close $handle
}
