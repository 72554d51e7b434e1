# Global placement of housefly_vce

source flow/housefly_vce/setup.tcl
read_db $build/4_scan.odb
load_timing

source flow/housefly_vce/routing.tcl

# Port buffers
# Every port that switches gets its own buffer, placed by the pin.
buffer_ports

global_placement -timing_driven -routability_driven -density 0.6

save_stage 5_global
