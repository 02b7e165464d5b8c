# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 50
set sram_lead 60                      ;# SRAM clock ahead of the registers' mean, ps

# TIMING REPAIR
set setup_margin 10
set hold_margin 20                    ;# flat timing read hold inside a block 4 to 6 ps worse

# ROUTING
set routing_adjustment 0.25
