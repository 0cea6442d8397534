set timing_mode shift
source constraints/lss_part.sdc
