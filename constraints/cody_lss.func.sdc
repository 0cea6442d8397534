set timing_mode func
source constraints/cody_lss.sdc
