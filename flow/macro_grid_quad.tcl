# Quad macro grids

# Join the lanes' M6 straps from the M7 straps above them
define_pdn_grid -macro -cells $lane_master -name lane_grid -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 pins from the M5 straps over them
define_pdn_grid -macro -cells $sram_master -name sram_grid -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
