# Every supply pin, SRAM pins included, must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
