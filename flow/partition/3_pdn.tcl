# Partition power grid

source $::env(FLOW_COMMON)/setup.tcl
open_stage_input
read_constraints

# Connect the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
#   M1 and M2 rails along the rows, M5 and M6 straps over the whole partition, M7 straps that
#   become the supply pins for the top's grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add an M5 strap pair beside the bank edges without pins, in the channels between the banks
#   The regular straps leave the channel's row ends 3 to 4 um from their last strap, on the thin M1
#   and M2 rails, and the engines' clock gates and clock buffers placed there drew the partition's
#   worst drop. The pair stands outside the SRAM grid's halo, so the rails get their vias up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set bank1 [$block findInst u_banks.u_bank1.u_ram]
set bank2 [$block findInst u_banks.u_bank2.u_ram]
set channel_straps [list \
  [expr {double([[$bank1 getBBox] xMin]) / $dbu - $halo - 1.2}] \
  [expr {double([[$bank2 getBBox] xMax]) / $dbu + $halo + 0.3}]]
foreach x $channel_straps {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset $x -number_of_straps 1
}

# Space the M6 to M7 via cuts at 80 nm, since the cut spacing rule of the deck is wider than the technology LEF's
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Strap the SRAMs on M5 across their M4 supply pins
#   The SRAM grid stays inside the rows' keep-out, since the rails beside a bank get no via up
#   where the grid's halo reaches over them.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Keep the supply pins on M7 alone
#   The grid reaches the die edge on every layer, because the core fills the die, and each layer's
#   ends there become pin shapes. The top joins the partition on M7 only.
foreach net_name {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# Fail on a supply net that is not joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
