# The timing views take the flow's constraints without the input drivers,
# since write_timing_model counts a driver on the clock port into every arc.
# The lines are dropped here rather than by a mode of cody_lss.sdc, so that
# a view never changes the inputs of the flow's stages.
set timing_mode flow
set file [open constraints/cody_lss.sdc]
set text [read $file]
close $file
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
    error "constraints/cody_lss.sdc: expected one set_driving_cell line"
}
eval $text
