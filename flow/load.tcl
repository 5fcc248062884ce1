# Libraries and wire values for every layout stage
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach liberty $::env(LIBERTY_FILES) { read_liberty $liberty }
set platform $::env(PLATFORM)
set build $::env(BUILD)
set reports $::env(REPORTS)
file mkdir $reports
source flow/settings.tcl
