# the 1.0 GHz grade of constraints/tss_top.func_sw_off.sdc
source constraints/g1000/speed_grade.sdc
source constraints/tss_top.func_sw_off.sdc
