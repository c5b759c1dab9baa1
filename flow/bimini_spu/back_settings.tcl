# Top back-end settings

# Clock tree
# The tree takes the primary flavour (LVT), like the flops, and grows on M4 to M7 with M5 wire
# parasitics. BUFx16f drives each root from its west port. A leaf cluster of 20 flops within
# 30 um is the lane's own choice, since the spine packs flops at about the lane's density.
set tree_root_buffer BUFx16f$cell_suffix
set tree_buffers [list BUFx4$cell_suffix BUFx8$cell_suffix BUFx12$cell_suffix]
set cluster_size 20
set cluster_diameter 30
# Registers farther than this from their clock net's driver get a leaf buffer of their own
set leaf_reach 40
set leaf_split_buffer BUFx4$cell_suffix
# Port registers later than this after the mean at SS, in ps, get a buffer of their own, tapped
# within the reach in um, over three rounds; a BUFx4 takes about 20 ps at SS
set late_register_limit 35
set late_register_span 20
set late_register_reach 60
set late_register_buffer BUFx4$cell_suffix
set late_register_delay 20
set late_register_rounds 3

# Local clock gates
# Each gate is copied so that a copy drives at most one leaf cluster. The tree builder treats
# the copies as macro sinks, and groups up to 8 of them within 60 um under one buffer.
set gate_cluster_size 20
set gate_group_size 8
set gate_group_diameter 60

# Lane clock pins
# Each lane pin is fed by a BUFx12 at a tree net, preferably within 80 um, which takes about
# 25 ps at SS, and the wire to the pin adds about 0.3 ps per um of M5. A farther tap gets a
# BUFx12 every 100 um. A BUFx4 beside the pin adds about 20 ps.
set lane_clock_buffer BUFx12$cell_suffix
set lane_buffer_delay 25
set lane_wire_delay 0.3
set lane_reach 80
set lane_repeater_spacing 100
set lane_delay_buffer BUFx4$cell_suffix
set lane_delay_step 20

# Root delay
# Where no tap can bring a lane pin to its target, BUFx4 buffers (about 20 ps each at SS) go
# between the clock port and the tree's root until the farthest pin's best tap meets its target
# with 60 ps to spare. The spare becomes delay buffers beside that pin, which the ECO stage can
# take out if the routed wires arrive late: lane 7's routed chain in build B of the third pass
# arrived 69 ps later, against its target, than the tree stage's estimate.
set root_delay_buffer BUFx4$cell_suffix
set root_delay_step 20
set root_delay_margin 60

# Longest late clock tree path of a lane view with a built tree, in ps
set lane_tree_limit 500

# Hold repair
# Flat timing has read hold 4 to 6 ps worse than the levels alone, and routing moves hold by a
# few ps more, so repair after the tree leaves 10 ps.
set hold_margin 10
set hold_buffer_percent 50
# Early arrival of the stream inputs that hold repair allows for, in ps (see the tree stage)
set input_hold_allowance 30
# Scan hops that hold repair leaves short get BUFx2 pad buffers, counted at 10 ps each at FF
# (11 to 15 ps in the tree stage's hold paths)
set scan_pad_buffer BUFx2$cell_suffix
set scan_pad_step 10
set repair_displacement {100 50}

# Global route
# A quarter of each layer is held back for the detailed router's vias and pin access.
set routing_adjustment 0.25

# Repair on global-route parasitics
set grt_slew_margin 20
set grt_setup_margin 5
set grt_hold_margin 10
set grt_hold_buffer_percent 10
