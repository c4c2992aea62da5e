# Flow settings by stage, shared by the stages and the floorplan check

# Floorplan
# The outline is fixed since the RTL freeze: 47% starting utilization of the
# frozen netlist gave 5,506 sites by 734 rows (297.324 x 198.18 um).
set core_sites 5506
set core_rows 734
set core_margin 1.08
set pair_channel 14.0
set macro_halo 2.0
set mouth_depth 6.0
set tap_master TAPCELL_ASAP7_75t_L

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan
set core_chains 8
set apb_chains 1

# Placement
set place_density 0.60
set stripe_fill 0.55
set broadcast_band 8.0
set tracker_room 15.0
