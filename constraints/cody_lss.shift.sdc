set timing_mode shift
source constraints/cody_lss.sdc
