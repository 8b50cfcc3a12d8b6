# corners for repair: the kit's worst and best case
set slow_corner SS
set fast_corner FF

# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_cluster_size 12
set clock_cluster_diameter 20
set clock_slew_max 60
set clock_slew_target 45
set clock_slew_target_trunk 35
set clock_driver_sizes {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# the tree builder sees each gate as a sink and the gate's own delay not at all, so gated groups that
# arrive early get delay buffers ahead of the gate. Building through the gates instead balanced
# them to 48 ps, but with 367 ps of insertion at SS, over the limit
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_balance_passes 4
set clock_balance_step 16
set clock_skew_max 80
set clock_insertion_max 350

# clock gates, split by location so that each drives its own registers
set clock_gate_master ICGx5_ASAP7_75t_SL
set clock_gate_sinks 16
set clock_gate_load 20
set clock_gate_cluster_size 8
set clock_pin_cap 0.46
set clock_wire_cap 0.17

# sram clock pins, hung on the register tree after it is built
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx24_ASAP7_75t_SL
set sram_clock_lead 15
set sram_clock_offset 30
set sram_clock_reach 30

# repair after the tree
set port_buffer BUFx4f_ASAP7_75t_L
set setup_margin 0
set hold_margin 5
set hold_passes 5
set hold_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}
set repair_utilisation 70

# repair at global route and in the ECO keeps a margin under the slew and capacitance limits: run
# SO2's extracted routes read up to 21% more slew (388.6 ps against 320) than the last global
# route's estimate allowed
set slew_margin 15
set cap_margin 10

# global route: each layer's share of tracks held back. M2 carries the cells' pin access and M3 the
# short hops above it, where run R1's detailed route left 20,712 and 3,188 end-of-line keep-outs
# and 7,039 and 2,118 shorts after its first pass on a uniform 0.25
set routing_layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set congestion_iterations 30

# detailed route: passes at most; a bounded route ends with its database written, violations and all,
# where a stopped one leaves nothing
set route_end_iteration 30

# fill and stream
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set gds_allow_empty {fakeregfile_.*}
