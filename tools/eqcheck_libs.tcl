# Liberty files of the eqcheck job: the flow's slow libraries
source flow/settings.tcl
puts [join $slow_libs " "]
