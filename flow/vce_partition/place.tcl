# Global placement of vce_partition

source flow/vce_partition/setup.tcl
read_db $build/4_scan.odb
load_timing

# Routing estimate
# Signals stay on Metal2 to Metal5, and Metal1 holds the rails and cell pins.
# The estimate holds back 30% of each layer's tracks for the detailed router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Cells fill about a fifth of the free rows. A target density of 0.6 keeps
# them packed near the pins and the macro bands instead of spread over the core.
global_placement -timing_driven -routability_driven -density 0.6

save_stage 5_global
