# floorplan
set core_utilization 0.62
set utilization_tolerance 0.03
set sram_count 14
set grid_step 0.576
set core_height 149.760
# outline frozen with the RTL (247.680 x 149.760 um at 62% of the netlist of the freeze)
set core_width 247.680
set macro_halo 2.0
set row_halo 2.7
set channel_min 20.0
set east_min 20.0
set site asap7sc7p5t

# pins
set pin_side east
set input_pin_layer M4
set output_pin_layer M6
set input_pin_pitch 0.576
set output_pin_pitch 0.512
set pin_length 0.384

# taps and grid
set tap_distance 25
set tap_limit 30

# scan
set scan_chains 12
set scan_chain_max 1200
set scan_en_fanout 32

# routing
set min_routing_layer M2
set max_routing_layer M6
set max_supply_layer M6

# placement
set place_density 0.80
