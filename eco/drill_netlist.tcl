# Drill netlist change on spare cluster 76

# Join the handshake to a spare NAND
eco_connect spare_c76_nand2_0 A cpl_valid
eco_connect spare_c76_nand2_0 B net16530
eco_connect spare_c76_nand2_0 Y drill_fire_n

# Delay it through the cluster's hold buffer
# Without it the flip-flop's data missed hold by 7.7 ps at the fast corner,
# because the cpl_ready pin's path is short against the leaf's late clock.
eco_connect spare_c76_hold_0 A drill_fire_n
eco_connect spare_c76_hold_0 Y drill_fire_n_held

# Register it in a spare flip-flop on the completion unit's clock leaf
eco_connect spare_c76_dff_0 D drill_fire_n_held
eco_connect spare_c76_dff_0 CLK clknet_leaf_268_core_clk
eco_connect spare_c76_dff_0 QN drill_fire

# Drive completion bit 50 from it
eco_connect _167326_ A drill_fire
