# Top placement

# The spine's cells fill about 55% of its column with their padding, so a
# lower target spreads every unit over the column's whole height
set place_density 0.7

# Stop spreading at 20% overflow: the fenced branch registers reach their
# lowest overflow near 0.15 long before the spine does, and at the default
# 0.1 they rise again and the placer stops on a divergence
set place_overflow 0.2

# Congestion estimate and padding
set routing_layers M2-M7
set clock_routing_layers M4-M7
set routing_adjustment 0.25
set place_padding 1
set detail_padding 0

# The routability mode reads the partitions' obstructions as congestion and
# inflates the spine's cells until they spread over the column; the top's
# first global route overflowed only over the partitions
set place_routability 0

# Lane ports' buffers stand in the outer channels beside their pins, clear
# of the end caps
set channel_ports {dn*}
set channel_inset_sites 8

# Fixed fill of the outer channels during placement, widest first
set channel_fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
