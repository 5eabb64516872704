# ======================================================================
# pdn.tcl: power grid of the cells and the SRAMs
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VPWR -pin_pattern {^vccd1$}      -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VGND -pin_pattern {^vssd1$}      -ground
global_connect

set_voltage_domain -name Core -power VPWR -ground VGND

# ======================================================================
# Core grid
# ======================================================================

# The top continues these met5 straps over the block, and they are the
# block's supply pins. Each pitch holds one VPWR and one VGND strap, the
# VPWR strap centred at the offset from the die's south edge and the
# VGND strap half a pitch above it (um).
set strap_width    3.2
set strap_pitch  180.0
set strap_offset  90.0

set rail_width     0.48
set column_width   1.6
set column_pitch  54.28
set column_offset 27.14

# pdngen counts strap offsets from the core
set core_y0 [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]

define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $column_width -pitch $column_pitch -offset $column_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_offset - $core_y0}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ======================================================================
# SRAM grid
# ======================================================================

# An SRAM's supply ring is framed by met4 blockage, so only via4 from
# the met5 straps above can reach it.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Where a band's met4 straps cross no met5 strap of their net, pdngen
# joins them with a short met5 strap of the same width inside the band.
pdngen

foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning -error_file $result_dir/reports/power_grid_$net.rpt
}

write_db $result_dir/3_pdn.odb
