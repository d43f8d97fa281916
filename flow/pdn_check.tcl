# the cells are not placed yet, so this holds the grid and the memories' pins only
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
