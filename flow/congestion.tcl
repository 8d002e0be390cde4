source flow/common.tcl

read_db $results/3_place.odb
read_timing_setup

# a trial global route of the placed level, for its congestion only
tee -file $reports/3_place.congestion.txt -quiet \
  [list global_route -allow_congestion -congestion_report_file $reports/3_place.congestion.rpt -verbose]
