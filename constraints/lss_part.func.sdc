set timing_mode func
source constraints/lss_part.sdc
