# core clock of each speed grade, in ps
# The back end and fetch run on the core clock, so every port budget keeps its
# share of the period, rounded up to a whole picosecond. Crossings and
# asynchronous inputs are bounded to one core period. The scan ports take 40%
# of the period in the functional modes.
set speed_grades {
    800 {period 1250 crossing 1250 redirect 600 update 500 override 550 queue_entry 550 credit 450 probe 450 scan 500}
    900 {period 1111 crossing 1111 redirect 534 update 445 override 489 queue_entry 489 credit 400 probe 400 scan 445}
}

if {![info exists ::env(SPEED_GRADE)] || ![dict exists $speed_grades $::env(SPEED_GRADE)]} {
    error "SPEED_GRADE must be one of [dict keys $speed_grades]"
}
set grade [dict get $speed_grades $::env(SPEED_GRADE)]
