set timing_mode flow
source constraints/lss_part.sdc
