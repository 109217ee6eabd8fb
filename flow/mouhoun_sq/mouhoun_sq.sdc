# The sign-off run and the flow name the mode in SIGNOFF_MODE. The flow's
# stages time the functional mode unless told otherwise.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
source [file join [file dirname [info script]] mouhoun_sq_$mode.sdc]
