# Libraries of both corners, for the stages from the clock tree on; flow/scenes.tcl assigns them
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach liberty [concat $::env(SLOW_LIBERTY_FILES) $::env(FAST_LIBERTY_FILES)] { read_liberty $liberty }
set platform $::env(PLATFORM)
set build $::env(BUILD)
set reports $::env(REPORTS)
file mkdir $reports
source flow/settings.tcl
source flow/settings_backend.tcl
