set timing_mode flow
source constraints/cody_lss.sdc
