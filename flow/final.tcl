source flow/common.tcl
source flow/checks.tcl
source flow/spares.tcl

read_db $results/5_route.odb
flow_hook final_start

# fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

write_spares $results/spares.csv $reports/6_spares.txt

write_db $results/6_final.odb
write_def $results/final.def
write_verilog $results/final.v
