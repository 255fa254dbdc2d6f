# Parasitics of a finished level as sign-off extracts them, for its timing
# views. The router's own extraction reads the ports of the top up to 78 ps
# away from sign-off's timing at the slow corner, so the views are written
# from OpenRCX, run on the final DEF with sign-off's settings.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)

read_layouts
read_def $build_dir/final.def

# cut resistances of the technology LEF, the contact included
dict for {layer ohms} [lef_cut_resistances] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $nominal_rules
file mkdir $build_dir/rc
write_spef $build_dir/rc/openrcx.spef

# Sign-off scales the capacitance of the whole file for each corner, and so
# do these copies.
set handle [open $build_dir/rc/openrcx.spef]
set text [read $handle]
close $handle
if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text -> unit name]} {
  error "no *C_UNIT line in $build_dir/rc/openrcx.spef"
}
foreach corner {slow typ fast} {
  set scaled [format "*C_UNIT %.6g %s" [expr {$unit * $corner_capacitance($corner)}] $name]
  set handle [open $build_dir/rc/openrcx_$corner.spef w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT\s.*$} $text $scaled]
  close $handle
}
