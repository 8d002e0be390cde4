# the 1.0 GHz grade of constraints/tss_slice.flow.sdc
source constraints/g1000/speed_grade.sdc
source constraints/tss_slice.flow.sdc
