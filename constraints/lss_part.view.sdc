set timing_mode view
source constraints/lss_part.sdc
