# ======================================================================
# finish.tcl: fill, final database, netlist and parasitics
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_clock

# ======================================================================
# Fill
# ======================================================================

filler_placement {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
global_connect
check_placement -verbose

write_db      $result_dir/6_final.odb
write_def     $result_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $result_dir/6_final.v

# ======================================================================
# Parasitics and final timing
# ======================================================================

# One extraction a corner, each with its own rules, read back by corner
define_process_corner -ext_model_index 0 X
foreach corner {slow fast typical} {
  extract_parasitics -ext_model_file $rcx_dir/$corner_rcx($corner)
  write_spef $result_dir/6_final_$corner.spef
}
foreach corner {slow fast typical} {
  read_spef -corner $corner $result_dir/6_final_$corner.spef
}

foreach mode {func shift} {
  read_sdc $::env([string toupper $mode]_SDC)
  report_figures "final $mode"
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $result_dir/reports/final_${mode}_electrical.rpt
  report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock \
    > $result_dir/reports/final_${mode}_setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock \
    > $result_dir/reports/final_${mode}_hold.rpt
}

save_layout_image $result_dir/reports/final.png
